include = ["signoff/fxc_pair.limits.toml", "signoff/fxc_pair.bumps.toml"]
design = "designs/fxc_pair.json"

# The block's hand-off is its eco variant; -D block_variant=base takes the routed database before it.
[vars]
block_variant = "eco"

[files]
synth = "build/flow/fxc_pair/results/asap7/fxc_pair/base/1_2_yosys.v"
odb = "build/flow/fxc_pair/results/asap7/fxc_pair/base/6_final.odb"
gds = "build/flow/fxc_pair/results/asap7/fxc_pair/base/6_final.gds"

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.v"]

# The hardened copies, with the views that `make views` writes from the routed block.
[[macro]]
name = "fxc"
lef = "build/views/fxc/fxc.lef"
gds = "build/flow/fxc/results/asap7/fxc/$block_variant/6_final.gds"
lib = { slow = "build/views/fxc/fxc_ss.lib", typical = "build/views/fxc/fxc_tt.lib", fast = "build/views/fxc/fxc_ff.lib" }

# MODES
[[mode]]
name = "func"
sdc = ["constraints/fxc_pair_func.sdc", "constraints/fxc_pair_clocks.sdc", "constraints/fxc_pair_ports.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fxc_pair_shift.sdc", "constraints/fxc_pair_clocks.sdc", "constraints/fxc_pair_ports.sdc"]

# CROSSINGS
# The copies are timed by their Liberty here, so what lies behind their pins is judged at their level.
[[crossing]]
scheme = "other"
from = ["core_rst_n"]
to = ["u_west.core_rst_n", "u_east.core_rst_n"]
reason = "each copy asserts the core reset asynchronously and releases it through its own synchronizer"

[[crossing]]
scheme = "other"
from = ["apb_rst_n"]
to = ["u_west.apb_rst_n", "u_east.apb_rst_n"]
reason = "each copy asserts the APB reset asynchronously and releases it through its own synchronizer"

[[crossing]]
scheme = "static"
from = ["u_west.apb_prdata[17]", "u_west.apb_prdata[18]", "u_west.apb_prdata[21]", "u_west.apb_prdata[23]", "u_west.apb_prdata[24]", "u_west.apb_prdata[27]", "u_west.apb_prdata[28]", "u_west.apb_prdata[29]", "u_west.apb_prdata[31]",
        "u_east.apb_prdata[17]", "u_east.apb_prdata[18]", "u_east.apb_prdata[21]", "u_east.apb_prdata[23]", "u_east.apb_prdata[24]", "u_east.apb_prdata[27]", "u_east.apb_prdata[28]", "u_east.apb_prdata[29]", "u_east.apb_prdata[31]"]
reason = "these read-data bits are tied to 0 inside each copy"

# The functional mode declares the scan inputs' setup false (design review, DR-23), so sign-off takes
# them as asynchronous there.
[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_west.scan_in"]
modes = ["func"]
reason = "with scan_en held at 0 in the functional mode, every scan flop of u_west takes D and none takes scan_in; the shift mode times these inputs against their clocks, and their hold stays timed in both modes"
