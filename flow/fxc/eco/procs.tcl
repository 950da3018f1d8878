# PARASITICS
# One SPEF serves both corners, since the extraction rules have one corner. It is read once for
# each, because a single read_spef leaves the fast corner's hold a few ps off.
proc fxc_eco_read_parasitics {spef} {
  foreach corner $::env(CORNERS) {
    log_cmd read_spef -corner $corner $spef
  }
}

proc fxc_eco_extract {spef} {
  if {![info exists ::fxc_eco_process_corner]} {
    define_process_corner -ext_model_index 0 X
    set ::fxc_eco_process_corner 1
  }
  log_cmd extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  file delete $::env(DESIGN_NAME).totCap
  fxc_eco_read_parasitics $spef
}

# TIMING SUMMARY
proc fxc_eco_timing {label} {
  set summary [dict create]
  foreach {check type} {setup max hold min} {
    set worst [sta::time_sta_ui [sta::worst_slack_cmd $type]]
    set total [sta::time_sta_ui [sta::total_negative_slack_cmd $type]]
    set count [sta::endpoint_violation_count $type]
    dict set summary ${check}_worst $worst
    dict set summary ${check}_count $count
    puts [format "ECO %s: %s worst slack %.2f ps, total negative slack %.2f ps, %d violating endpoints" \
      $label $check $worst $total $count]
  }
  dict set summary slew_count [sta::max_slew_violation_count]
  dict set summary cap_count [sta::max_capacitance_violation_count]
  puts [format "ECO %s: %d slew and %d capacitance violations" $label \
    [dict get $summary slew_count] [dict get $summary cap_count]]
  report_checks -path_delay max -scenes slow -format full_clock_expanded -fields {fanout cap slew} -digits 1
  report_checks -path_delay min -scenes fast -format full_clock_expanded -fields {fanout cap slew} -digits 1
  return $summary
}

# CELLS AND NETS
proc fxc_eco_cell {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

proc fxc_eco_cells {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [fxc_eco_cell $inst]
  }
  return $cells
}

proc fxc_eco_nets {} {
  set nets [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set pins [lmap iterm [$net getITerms] { $iterm getName }]
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set nets [$net getName] [lsort $pins]
  }
  return $nets
}

# The router prints a pin as INSTANCE/PIN with the instance name as the database holds it.
proc fxc_eco_pin_net {pin} {
  set split [string last / $pin]
  set inst [[ord::get_db_block] findInst [string range $pin 0 [expr {$split - 1}]]]
  if {$inst eq "NULL"} {
    error "ECO: no instance for the router's pin $pin"
  }
  set net [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
  if {$net eq "NULL"} {
    error "ECO: the router's pin $pin is on no net"
  }
  return $net
}

# UNCHANGED RESULT
proc fxc_eco_pass_on {reason start_time} {
  puts "ECO: $reason, so the variant is the input database unchanged"
  file copy -force $::env(FXC_ECO_ODB) $::env(RESULTS_DIR)/6_1_fill.odb
  write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
  puts [format "ECO run time: %d s" [expr {[clock seconds] - $start_time}]]
  exit
}
