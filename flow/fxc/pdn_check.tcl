source $::env(FXC_ROOT)/flow/fxc/checks.tcl
check_macros
check_supplies
