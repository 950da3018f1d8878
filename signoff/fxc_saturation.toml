include = ["signoff/fxc.limits.toml", "signoff/fxc.common.toml"]
design = "$sat/fxc.json"

# Release 1.1: the saturation flags, made as a functional ECO on the hand-off database of release
# 1.0. The design file names the patched copy of the sources (make sat-tree). -D sat=FOLDER takes
# another copy.
[vars]
sat = "build/eco"

[files]
synth = "build/flow/fxc-saturation/results/asap7/fxc/base/1_2_yosys.v"
odb = "build/flow/fxc/results/asap7/fxc/saturation/6_final.odb"
gds = "build/flow/fxc/results/asap7/fxc/saturation/6_final.gds"
