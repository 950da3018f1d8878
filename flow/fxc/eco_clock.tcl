source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FXC_ROOT)/flow/fxc/eco/procs.tcl
source $::env(FXC_ROOT)/flow/fxc/saturation/procs.tcl
set start_time [clock seconds]

# ROUTED DATABASE AFTER THE SWAP
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db $::env(FXC_ECO_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
if {![design_is_routed]} {
  error "$::env(FXC_ECO_ODB) is not routed"
}
set ::clock_tree_built 1
source $::env(FXC_TREE_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# SPLIT LEAVES
# A leaf net that the tree stretched over a far group of registers breaks the clock slew limit at
# them. Each group named in FXC_CLOCK_SPLIT (register names joined by commas) moves onto a buffer
# of its own, and the rest of the leaf keeps its driver. The buffer stands halfway between the
# leaf's driver and the group's centre, so that it halves the resistive low-metal wire on either
# side: at the group's centre it would add its own delay behind the whole wire to registers that
# are already the latest of the tree.
# Registers are named as in the RTL, without the escapes and the suffix that synthesis adds.
set registers [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential]} {
    regsub {\$_.*$} [string map {\\ {}} [$inst getName]] {} register
    dict set registers $register $inst
  }
}
remove_fillers
global_route -start_incremental
set buffers {}
set index 0
foreach group $::env(FXC_CLOCK_SPLIT) {
  set pins {}
  set nets {}
  set members {}
  set x 0
  set y 0
  foreach name [split $group ,] {
    if {![dict exists $registers $name]} {
      error "ECO: no register $name"
    }
    set inst [dict get $registers $name]
    lappend members $inst
    lappend nets [[[$inst findITerm CLK] getNet] getName]
    lappend pins [get_pins [$inst getName]/CLK]
    set box [$inst getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  if {[llength [lsort -unique $nets]] != 1} {
    error "ECO: the registers of $group are on more than one clock net: [lsort -unique $nets]"
  }
  set net [$block findNet [lindex $nets 0]]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [[$iterm getInst] getBBox] }
  }
  if {$driver eq ""} {
    error "ECO: [$net getName] has no driver"
  }
  set count [llength $pins]
  set units [$block getDbUnitsPerMicron]
  set driver_x [expr {([$driver xMin] + [$driver xMax]) / 2.0}]
  set driver_y [expr {([$driver yMin] + [$driver yMax]) / 2.0}]
  set location [list [expr {($driver_x + $x / $count) / 2.0 / $units}] [expr {($driver_y + $y / $count) / 2.0 / $units}]]
  set name fxc_clock_split_$index
  insert_buffer -buffer_cell $::env(FXC_CLOCK_SPLIT_CELL) -load_pins $pins -location $location \
    -buffer_name $name -net_name $name
  set new_net [[[lindex $members 0] findITerm CLK] getNet]
  set buffer ""
  foreach iterm [$new_net getITerms] {
    if {[$iterm isOutputSignal]} { set buffer [$iterm getInst] }
  }
  if {$buffer eq "" || $new_net eq $net} {
    error "ECO: no buffer was inserted for $group"
  }
  puts "ECO clock split: $count registers of [$net getName] onto [$buffer getName] ([$new_net getName]) at $location"
  lappend buffers $buffer
  incr index
}

# PLACEMENT OF THE BUFFERS
# Every other cell is locked, so that only the new buffers move to legal sites.
set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $buffers $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach inst $buffers {
  puts "ECO clock split: [$inst getName] at [$inst getLocation]"
}

# ROUTING
sat_prepare_route $buffers
set ruled {}
foreach routed_net [$block getNets] {
  set rule [$routed_net getNonDefaultRule]
  if {$rule ne "NULL" && [$routed_net getWire] ne "NULL"} {
    lappend ruled $routed_net $rule
    $routed_net setNonDefaultRule NULL
  }
}
sat_detailed_route $::env(REPORTS_DIR)/6_0_eco_clock_drc.rpt
foreach {routed_net rule} $ruled {
  $routed_net setNonDefaultRule $rule
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# RESULT
# Written ahead of the extraction, which drops the router's patches from the database in memory.
log_cmd write_db $::env(RESULTS_DIR)/6_0_eco_clock.odb
fxc_eco_extract $::env(RESULTS_DIR)/6_0_eco_clock.spef
fxc_eco_timing "after the clock split"
foreach inst $buffers {
  foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins [$inst getName]/Y]] -filter "direction==input"] {
    puts [format "ECO clock split: %s slew %.1f ps" [get_full_name $pin] [get_property $pin slew_max]]
  }
}
puts [format "ECO clock split run time: %d s" [expr {[clock seconds] - $start_time}]]
