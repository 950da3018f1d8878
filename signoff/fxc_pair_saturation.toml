include = ["signoff/fxc_pair.limits.toml", "signoff/fxc_pair.bumps.toml", "signoff/fxc_pair.common.toml"]
design = "$sat/fxc_pair.json"

# Release 1.1: the pair on the views of the saturation ECO (make sat-views, make sat-pair-flow), with
# the patched copy of the sources (make sat-tree).
[vars]
sat = "build/eco"

[files]
synth = "build/flow/fxc_pair-saturation/results/asap7/fxc_pair/base/1_2_yosys.v"
odb = "build/flow/fxc_pair-saturation/results/asap7/fxc_pair/base/6_final.odb"
gds = "build/flow/fxc_pair-saturation/results/asap7/fxc_pair/base/6_final.gds"

# MACROS
# The hardened copies are the ECO's routed block, signed off by signoff/fxc_saturation.toml.
[[macro]]
name = "fxc"
lef = "build/views/fxc-saturation/fxc.lef"
gds = "build/flow/fxc/results/asap7/fxc/saturation/6_final.gds"
lib = { slow = "build/views/fxc-saturation/fxc_ss.lib", typical = "build/views/fxc-saturation/fxc_tt.lib", fast = "build/views/fxc-saturation/fxc_ff.lib" }
report = "build/signoff/fxc_saturation/report.json"
