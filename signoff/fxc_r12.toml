include = ["signoff/fxc.limits.toml", "signoff/fxc.common.toml"]
design = "$r12/fxc.json"

# Release 1.2: release 1.1's sources with the update queue and soft clear mends, laid out by the
# base flow (make r12-handoff). The design file names the patched copy of the sources (make
# r12-tree). -D r12=FOLDER takes another copy.
[vars]
r12 = "build/r12"

[files]
synth = "build/flow/fxc-r12/results/asap7/fxc/base/1_2_yosys.v"
odb = "build/flow/fxc-r12/results/asap7/fxc/eco/6_final.odb"
gds = "build/flow/fxc-r12/results/asap7/fxc/eco/6_final.gds"
