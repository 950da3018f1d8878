source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FXC_ROOT)/flow/fxc/eco/procs.tcl

# ROUTED DATABASE
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db $::env(FXC_ECO_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
if {![design_is_routed]} {
  error "$::env(FXC_ECO_ODB) is not routed"
}
set ::clock_tree_built 1
source $::env(FXC_TREE_SDC)
set_propagated_clock [all_clocks]
fxc_eco_read_parasitics $::env(FXC_ECO_SPEF)
fxc_eco_timing before

# SWAPS
proc fxc_eco_box {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Each cell takes another threshold flavour of its own master, whose outline and pins are the
# same, so the wires stay as they are.
source $::env(FXC_ECO_SWAPS)
set db [ord::get_db]
foreach {name master_name} $fxc_eco_swaps {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  set old [$inst getMaster]
  set new [$db findMaster $master_name]
  if {$new eq "NULL"} {
    error "no master $master_name"
  }
  if {[$old getWidth] != [$new getWidth] || [$old getHeight] != [$new getHeight]} {
    error "$master_name does not have the outline of [$old getName]"
  }
  foreach mterm [$old getMTerms] {
    set other [$new findMTerm [$mterm getName]]
    if {$other eq "NULL" || [fxc_eco_box [$mterm getBBox]] ne [fxc_eco_box [$other getBBox]]} {
      error "$master_name does not have the pin [$mterm getName] of [$old getName] in the same place"
    }
  }
  if {![$inst swapMaster $new]} {
    error "$name could not take $master_name"
  }
  puts "ECO swap: $name [$old getName] -> $master_name"
}

# TIMING AFTER
# The wires are unchanged, so the input SPEF still holds; the new pins' loads come from Liberty.
fxc_eco_read_parasitics $::env(FXC_ECO_SPEF)
set after [fxc_eco_timing after]
if {[dict get $after setup_count] || [dict get $after hold_count]} {
  error "the swaps leave [dict get $after setup_count] setup and [dict get $after hold_count] hold violations"
}

# RESULT
log_cmd write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
