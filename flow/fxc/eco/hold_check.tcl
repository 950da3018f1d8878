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
# Port budgets count from the register nearest the mean clock arrival, which sign-off picks with
# Liberty copies of its own. On round 8 its reference register for scan_in[0] arrived 7.1 ps later
# at FF than the flow's, so paths from an input port or to an output port are listed here and
# judged by sign-off's slack check. Every other endpoint must meet the target.
set target $::env(FXC_SWAP_HOLD_TARGET)
set failed {}
dict for {pin slack} [fxc_swap_hold_below $target] {
  set path [lindex [find_timing_paths -path_delay min -to $pin] 0]
  set start [get_property $path startpoint]
  set name [get_full_name $pin]
  if {[$start is_top_level_port] || [$pin is_top_level_port]} {
    puts [format "Hold check: port path %s to %s at %.2f ps, left to sign-off" [get_full_name $start] $name $slack]
    continue
  }
  puts [format "Hold check: %s at %.2f ps" $name $slack]
  lappend failed $name $slack
}
report_checks -path_delay min -fields {slew cap} -digits 2
if {[llength $failed]} {
  set worst [tcl::mathfunc::min {*}[dict values $failed]]
  error [format "%d register hold endpoints are under the %s ps target at the fast corner, the worst at %.2f ps" \
    [dict size $failed] $target $worst]
}
puts "Hold check: no register endpoint under the $target ps target"
