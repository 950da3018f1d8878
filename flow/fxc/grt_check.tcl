# TIMING ON GLOBAL ROUTES
estimate_parasitics -global_routing
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_checks -path_delay max -scenes slow -format full_clock_expanded -fields {fanout cap slew} -digits 1
report_checks -path_delay min -scenes fast -format full_clock_expanded -fields {fanout cap slew} -digits 1

# CLOCK WINDOW
# The window is enforced where the tree is built. Here it is only read on routed parasitics, so a
# miss is reported and does not stop the stage.
set ::fxc_window_rounds 0
if {[catch {source $::env(FXC_ROOT)/flow/fxc/clock_window.tcl} message]} {
  puts "Clock window on global routes: $message"
}

# OVERFLOW
# The numbered congestion reports come from the router's intermediate passes, so only the final
# report of each routing pass is read. One that lists a violation fails the stage.
foreach report [glob -nocomplain $::env(REPORTS_DIR)/congestion.rpt $::env(REPORTS_DIR)/congestion_post_*.rpt] {
  set file [open $report]
  set text [read $file]
  close $file
  if {[string match "*violation type*" $text]} {
    error "global routing left overflow, see $report"
  }
}
