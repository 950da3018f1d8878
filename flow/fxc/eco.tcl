source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FXC_ROOT)/flow/fxc/eco/procs.tcl
set start_time [clock seconds]

# ROUTED DATABASE
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db $::env(FXC_ECO_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set block [ord::get_db_block]
if {![design_is_routed]} {
  error "$::env(FXC_ECO_ODB) is not routed"
}

# CONSTRAINTS
set ::clock_tree_built 1
source $::env(FXC_TREE_SDC)
set_propagated_clock [all_clocks]

# PARASITICS
# Without a SPEF the routed database is extracted here, as the final report does.
if {[env_var_exists_and_non_empty FXC_ECO_SPEF]} {
  fxc_eco_read_parasitics $::env(FXC_ECO_SPEF)
} else {
  fxc_eco_extract $::env(OBJECTS_DIR)/6_0_eco_input.spef
}
set before [fxc_eco_timing before]

# NOTHING TO REPAIR
# A database without a negative slack is passed on as it is, byte for byte, so that the variant
# still ends in a final report and a GDS.
if {[dict get $before setup_count] == 0 && [dict get $before hold_count] == 0
    && [dict get $before slew_count] == 0 && [dict get $before cap_count] == 0} {
  fxc_eco_pass_on "no setup or hold violation" $start_time
}

# REPAIR ROUNDS
# Each round repairs on extracted parasitics, legalizes, reroutes and extracts again. A later
# round takes up what the routed wires of the one before left under zero.
remove_fillers
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
set ::env(HOLD_SLACK_MARGIN) $::env(FXC_HOLD_MARGIN)
set drc_count 0
for {set round 1} {$round <= $::env(FXC_ECO_ROUNDS)} {incr round} {
  set cells_before [fxc_eco_cells]
  set nets_before [fxc_eco_nets]

  # Timing repair
  # The global router tracks every net that the repair and the legalizer touch from here on.
  global_route -start_incremental

  # The routed wires load some nets beyond the slew limit that the global-route estimate met.
  repair_design_helper
  repair_timing_helper -setup

  # The HB delay cells are freed for hold repair alone, as in the flow.
  unset_dont_use [get_lib_cells {HB*_ASAP7_75t_L}]
  repair_timing_helper -hold -max_iterations $::env(FXC_HOLD_ITERATIONS) -max_buffer_percent 40
  set_dont_use [get_lib_cells {HB*_ASAP7_75t_L}]

  # Legalization
  # Cells that the repair left alone are locked, so that only new and resized cells move.
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    set name [$inst getName]
    if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [fxc_eco_cell $inst]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  log_cmd detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # Changed cells
  set added {}
  set changed {}
  set cells_after [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set cell [fxc_eco_cell $inst]
    dict set cells_after $name $cell
    if {![dict exists $cells_before $name]} {
      lappend added $inst
      lappend changed $inst
    } elseif {[dict get $cells_before $name] ne $cell} {
      lappend changed $inst
    }
  }
  set removed 0
  foreach name [dict keys $cells_before] {
    if {![dict exists $cells_after $name]} {
      incr removed
    }
  }
  puts [format "ECO round %d cells: %d added, %d resized or moved, %d removed" $round \
    [llength $added] [expr {[llength $changed] - [llength $added]}] $removed]
  set added_masters [dict create]
  foreach inst $added {
    dict incr added_masters [[$inst getMaster] getName]
  }
  dict for {master count} $added_masters {
    puts "  added $count $master"
  }

  # Nets to reroute
  # Every net on a new, resized or moved cell, and every net whose pins differ, loses its wires.
  set reroute [dict create]
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set reroute [$net getName] $net
      }
    }
  }
  dict for {name pins} [fxc_eco_nets] {
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
      dict set reroute $name [$block findNet $name]
    }
  }
  set destroyed 0
  dict for {name net} $reroute {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  puts "ECO round $round nets to reroute: [dict size $reroute], $destroyed of them still had wires"

  # A repair that changed nothing would still cost a full detailed route.
  if {![llength $changed] && !$removed && ![dict size $reroute]} {
    global_route -end_incremental
    if {$round == 1} {
      fxc_eco_pass_on "the repair changed no cell or net" $start_time
    }
    puts "ECO round $round changed nothing, so the rounds end here"
    break
  }

  # Routing
  log_cmd global_route -end_incremental \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_$round.rpt
  set route_args {}
  append_env_var route_args dbProcessNode -db_process_node 1
  append_env_var route_args OR_SEED -or_seed 1
  append_env_var route_args OR_K -or_k 1
  append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
  append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
  append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
  set drc_report $::env(REPORTS_DIR)/6_0_eco_drc_$round.rpt

  # The router can stop on a pin that a new cell left without an access point (DRT-1231), on a
  # net that the repair did not touch. That net loses its wires too and the route runs again.
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {
      log_cmd detailed_route -output_drc $drc_report -output_maze $::env(OBJECTS_DIR)/eco_maze.log \
        -verbose 1 {*}$route_args
    } message]
    set route_messages [utl::teeStringEnd]
    if {!$failed} break
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $route_messages]
    if {$attempt == $::env(FXC_ECO_ROUTE_ATTEMPTS) || ![llength $pins]} {
      error $message
    }
    foreach {match pin} $pins {
      set net [fxc_eco_pin_net $pin]
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      puts "ECO round $round attempt $attempt: $pin has no access point, [$net getName] loses its wires"
    }
  }
  if {![design_is_routed]} {
    error "ECO routing left unrouted nets"
  }
  check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas_$round.log
  set drc_count 0
  if {[file exists $drc_report]} {
    set file [open $drc_report]
    set drc_count [regexp -all -line {^\s*violation type:} [read $file]]
    close $file
  }
  puts "ECO round $round DRC violations after detailed routing: $drc_count"
  if {$drc_count} break

  # Timing of the round
  fxc_eco_extract $::env(OBJECTS_DIR)/6_0_eco_$round.spef
  set after [fxc_eco_timing "round $round"]
  if {[dict get $after setup_count] == 0 && [dict get $after hold_count] == 0
      && [dict get $after slew_count] == 0 && [dict get $after cap_count] == 0} break
}

# FILL
log_cmd filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# RESULT
# A database with DRC violations left is kept under another name for a look in the GUI, and the
# stage fails.
puts [format "ECO run time: %d s" [expr {[clock seconds] - $start_time}]]
if {$drc_count} {
  log_cmd write_db $::env(RESULTS_DIR)/6_0_eco-failed.odb
  error "ECO routing left $drc_count DRC violations, see $drc_report"
}
log_cmd write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
