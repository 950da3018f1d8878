include = ["signoff/fxc.limits.toml", "signoff/fxc.common.toml", "signoff/fxc_saturation.frozen.toml"]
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

# GOALS OF THE ECO
# Set from the patch before the sign-off run. Its plan holds 1,474 gates and 43 registers (1,517
# cells). The allowance for delay cells is one for each new register's data and scan input, each scan
# input that a new register now drives and each changed register's input (132), and for repeaters 5%
# of the patch (76). The patch's edits touch 3,110 nets: its 1,517 new nets and the existing nets
# that its cones read, that its registers join on the clock tree and the scan chains, and that the
# changed registers leave; the router's neighbours are allowed half as many again.
[[goal]]
figure = "cells_added"
max = 1725

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 4665
