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

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["apb_prdata[17]", "apb_prdata[18]", "apb_prdata[21]", "apb_prdata[23]", "apb_prdata[24]",
         "apb_prdata[27]", "apb_prdata[28]", "apb_prdata[29]", "apb_prdata[31]"]
reason = "these read-data bits are 0 in every register of the map, the constant ID included"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each scan chain ends on a lockup latch, open while its clock is low, so that scan_out changes half a cycle after the last flop"

[[allow]]
what = "unread_input"
names = ["apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[17]", "apb_pwdata[18]",
         "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]",
         "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]",
         "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "no writable field of the register map reaches these write-data bits"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["access_request", "access_ack"]
reason = "the APB bridge's request and acknowledge, a four-phase handshake with two flops on each side"

[[crossing]]
scheme = "qualified"
from = ["access_addr", "access_wdata", "access_write"]
reason = "held from the request until the acknowledge, and taken in core_clk under the synchronised request"

[[crossing]]
scheme = "qualified"
from = ["access_rdata"]
to = ["apb_prdata"]
reason = "held from the acknowledge until the next request, and taken in apb_clk under the synchronised acknowledge"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.meta", "u_core_reset.synced"]
modes = ["func"]
reason = "the core reset asserts asynchronously and is released through its own synchronizer"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_apb.u_core_sync.meta"]
modes = ["func"]
reason = "the APB bridge sees the core reset through a synchronizer of its own, so that a transfer during core reset ends in PSLVERR"

[[crossing]]
scheme = "reset"
from = ["apb_rst_n"]
to = ["u_apb_reset.meta", "u_apb_reset.synced"]
modes = ["func"]
reason = "the APB reset asserts asynchronously and is released through its own synchronizer"
