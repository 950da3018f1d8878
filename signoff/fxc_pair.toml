include = ["signoff/fxc_pair.limits.toml", "signoff/fxc_pair.bumps.toml", "signoff/fxc_pair.common.toml"]
design = "designs/fxc_pair.json"

# The block's hand-off is its eco variant; -D block_variant=base takes the routed database before it.
[vars]
block_variant = "eco"

[files]
synth = "build/flow/fxc_pair/results/asap7/fxc_pair/base/1_2_yosys.v"
odb = "build/flow/fxc_pair/results/asap7/fxc_pair/base/6_final.odb"
gds = "build/flow/fxc_pair/results/asap7/fxc_pair/base/6_final.gds"

# MACROS
# The hardened copies, with the views that `make views` writes from the routed block.
[[macro]]
name = "fxc"
lef = "build/views/fxc/fxc.lef"
gds = "build/flow/fxc/results/asap7/fxc/$block_variant/6_final.gds"
lib = { slow = "build/views/fxc/fxc_ss.lib", typical = "build/views/fxc/fxc_tt.lib", fast = "build/views/fxc/fxc_ff.lib" }
