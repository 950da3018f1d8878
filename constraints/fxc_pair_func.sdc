# FUNCTIONAL MODE
set core_clk_period 1000
set apb_clk_period 10000
set abutted_port_delay 350
set apb_port_delay 4000
set abutted_port_load 5

# Scan is idle in functional operation.
set_case_analysis 0 [get_ports scan_en]
# Clock gates and reset synchronizers of both copies run from their functional inputs.
set_case_analysis 0 [get_ports scan_mode]

# SCAN PORTS
# No scan data is taken in functional operation: with scan_en at 0 every scan flop of both copies
# takes D. The setup paths from the pair's scan_in, across the seam into u_east's scan_in and to
# the pair's scan_out are therefore false here; each copy's lockup latches launch its scan_out on
# the falling edge (DR-23). Their hold checks stay, and the shift mode times them in full.
set_false_path -setup -from [get_ports {scan_in[*]}]
set_false_path -setup -to [get_pins {u_east/scan_in[*]}]
set_false_path -setup -to [get_ports {scan_out[*]}]
