include = ["signoff/fxc_pair.limits.toml", "signoff/fxc_pair.bumps.toml", "signoff/fxc_pair.common.toml"]
design = "$r12/fxc_pair.json"

# Release 1.2: the pair on the views of the block laid out from the patched sources (make
# r12-views, make r12-pair-flow), with the patched copy of the sources (make r12-tree).
[vars]
r12 = "build/r12"

[files]
synth = "build/flow/fxc_pair-r12/results/asap7/fxc_pair/base/1_2_yosys.v"
odb = "build/flow/fxc_pair-r12/results/asap7/fxc_pair/base/6_final.odb"
gds = "build/flow/fxc_pair-r12/results/asap7/fxc_pair/base/6_final.gds"

# MACROS
# The hardened copies are release 1.2's routed block, signed off by signoff/fxc_r12.toml.
[[macro]]
name = "fxc"
lef = "build/views/fxc-r12/fxc.lef"
gds = "build/flow/fxc-r12/results/asap7/fxc/eco/6_final.gds"
lib = { slow = "build/views/fxc-r12/fxc_ss.lib", typical = "build/views/fxc-r12/fxc_tt.lib", fast = "build/views/fxc-r12/fxc_ff.lib" }
report = "build/signoff/fxc_r12/report.json"
