source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FXC_ROOT)/flow/fxc/eco/procs.tcl

# ECO RESULT AT THE FAST CORNER
# Run with CORNERS = fast alone, so that the port budgets count from the same reference register
# as sign-off's hold timing.
if {$::env(CORNERS) ne "fast"} {
  error "the hold check runs with the fast corner alone, not with CORNERS = $::env(CORNERS)"
}
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db $::env(FXC_ECO_RESULT)
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
source $::env(FXC_TREE_SDC)
set_propagated_clock [all_clocks]
fxc_eco_read_parasitics $::env(FXC_ECO_SPEF)

# HOLD ENDPOINTS UNDER THE TARGET
set target $::env(FXC_SWAP_HOLD_TARGET)
set below [fxc_swap_hold_below $target]
report_checks -path_delay min -fields {slew cap} -digits 2
puts [format "Hold check: worst hold slack %.2f ps at the fast corner" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
if {[dict size $below]} {
  set worst [tcl::mathfunc::min {*}[dict values $below]]
  error [format "%d hold endpoints are under the %s ps target at the fast corner, the worst at %.2f ps: %s" \
    [dict size $below] $target $worst [join [lrange [lmap pin [dict keys $below] { get_full_name $pin }] 0 4] ", "]]
}
puts "Hold check: no endpoint under the $target ps target"
