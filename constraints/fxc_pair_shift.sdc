# SCAN SHIFT MODE
set core_clk_period 10000
set apb_clk_period 10000
set abutted_port_delay [expr {0.3 * $core_clk_period}]
set apb_port_delay [expr {0.3 * $apb_clk_period}]
set abutted_port_load 10

# Every scan flop of both copies takes its scan input while shifting.
set_case_analysis 1 [get_ports scan_en]
# Clock gates are held open and the reset synchronizers are bypassed while shifting.
set_case_analysis 1 [get_ports scan_mode]
