include = "signoff/fxc.limits.toml"
design = "designs/fxc.json"

[files]
synth = "build/flow/fxc/results/asap7/fxc/base/1_2_yosys.v"
odb = "build/flow/fxc/results/asap7/fxc/base/6_final.odb"
gds = "build/flow/fxc/results/asap7/fxc/base/6_final.gds"

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.v"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/fxc_func.sdc", "constraints/fxc_clocks.sdc", "constraints/fxc_ports.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fxc_shift.sdc", "constraints/fxc_clocks.sdc", "constraints/fxc_ports.sdc"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after the floorplan and stitched by location after placement"
