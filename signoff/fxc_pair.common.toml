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
