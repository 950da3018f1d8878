include = ["signoff/fxc.limits.toml", "signoff/fxc.faults.toml", "signoff/fxc.common.toml"]
design = "designs/fxc.json"

# The hand-off is the eco variant, the routed database with its cell swaps; -D variant=base judges
# the routed database before them.
[vars]
variant = "eco"

[files]
synth = "build/flow/fxc/results/asap7/fxc/base/1_2_yosys.v"
odb = "build/flow/fxc/results/asap7/fxc/$variant/6_final.odb"
gds = "build/flow/fxc/results/asap7/fxc/$variant/6_final.gds"
