source $::env(FXC_ROOT)/flow/fxc/checks.tcl

# LEGALITY
# Port and repair buffers from placement join the supply nets by the rules of the grid.
global_connect
check_macros
check_supplies
# check_placement stops the flow itself on an illegal cell or macro.
check_placement -verbose
check_constrained

# FUNCTIONAL TIMING AT SS
# The flow leaves the scan enable free, and this report holds it as the functional mode does.
# Setup is worst at SS, so the totals over both corners are the SS figures.
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
set report $::env(REPORTS_DIR)/3_place_func_ss.rpt
report_worst_slack -max -digits 1 > $report
report_tns -max -digits 1 >> $report
report_checks -scenes slow -path_delay max -group_path_count 200 -endpoint_path_count 1 -format end >> $report
report_checks -scenes slow -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 >> $report
report_worst_slack -max -digits 1
report_tns -max -digits 1
unset_case_analysis [get_ports scan_en]

# DEF FOR THE LAYOUT PICTURE
write_def $::env(RESULTS_DIR)/3_place.def
