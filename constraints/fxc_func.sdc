# FUNCTIONAL MODE
set core_clk_period 1000
set apb_clk_period 10000
set abutted_port_delay 350
set apb_port_delay 4000
set abutted_port_load 5

# Scan is idle in functional operation.
set_case_analysis 0 [get_ports scan_en]
# The reset synchronizers and clock gates run from their functional inputs.
set_case_analysis 0 [get_ports scan_mode]

# SCAN PORTS
# No scan data is taken in functional operation: with scan_en at 0 every scan flop takes D. The
# setup paths from scan_in and to scan_out are therefore false here; the lockup latches launch
# scan_out on the falling edge, half a cycle later than the port budgets assume (DR-23). Their
# hold checks stay, and the shift mode times them in full.
set_false_path -setup -from [get_ports {scan_in[*]}]
set_false_path -setup -to [get_ports {scan_out[*]}]
