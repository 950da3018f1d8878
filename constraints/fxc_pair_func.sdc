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
