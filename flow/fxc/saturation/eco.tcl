source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FXC_ROOT)/flow/fxc/eco/procs.tcl
source $::env(FXC_ROOT)/flow/fxc/saturation/procs.tcl
set start_time [clock seconds]

# ROUTED DATABASE
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db $::env(FXC_SAT_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set db [ord::get_db]
if {![design_is_routed]} {
  error "$::env(FXC_SAT_ODB) is not routed"
}
set ::clock_tree_built 1
source $::env(FXC_TREE_SDC)
set_propagated_clock [all_clocks]
set start_cells [sat_cell_count]

# The global router tracks every net that the edits below touch.
global_route -start_incremental

# NEW CELLS AND NETS
# The plan lists the patched netlist's cells that the database lacks, with the source of each
# input: a new net, the output of a cell already in the database, a port or a constant.
source $::env(FXC_SAT_PLAN)
set new_insts {}
set new_registers {}
foreach item $sat_cells {
  lassign $item name master_name register
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} { error "ECO: no master $master_name" }
  set inst [odb::dbInst_create $block $master $name]
  if {$inst eq "NULL"} { error "ECO: $name exists already" }
  lappend new_insts $inst
  if {$register} { lappend new_registers $inst }
}
puts "ECO: [llength $new_insts] cells created, [llength $new_registers] of them registers"

set clock_sources [dict create]
set ties 0
foreach item $sat_pins {
  lassign $item name pin kind value
  set iterm [[$block findInst $name] findITerm $pin]
  if {$iterm eq "NULL"} { error "ECO: no pin $name/$pin" }
  switch $kind {
    new {
      set net [$block findNet $value]
      if {$net eq "NULL"} { set net [odb::dbNet_create $block $value] }
    }
    driver {
      lassign $value driver_name driver_pin
      set driver [$block findInst $driver_name]
      if {$driver eq "NULL"} { error "ECO: no cell $driver_name for $name/$pin" }
      set net [[$driver findITerm $driver_pin] getNet]
      if {$net eq "NULL"} { error "ECO: $driver_name/$driver_pin drives no net" }
    }
    port {
      # An input port feeds the block's logic through the flow's input buffer: a new cell takes
      # the buffer's output, as every cell of the release does. Clock pins keep the port's net,
      # which only names the clock whose tree they join below.
      set net [[$block findBTerm $value] getNet]
      set loads {}
      foreach other [$net getITerms] {
        if {[$other isInputSignal]} { lappend loads $other }
      }
      set buffer [expr {[llength $loads] == 1 ? [[lindex $loads 0] getInst] : "NULL"}]
      if {$buffer ne "NULL" && [string match BUF* [[$buffer getMaster] getName]] && ![sat_is_clock_pin $iterm]} {
        foreach other [$buffer getITerms] {
          if {[$other isOutputSignal]} { set net [$other getNet] }
        }
        puts "ECO: $name/$pin takes port $value through [$buffer getName]"
      }
    }
    const {
      set tie_master [$db findMaster [expr {$value ? "TIEHIx1_ASAP7_75t_L" : "TIELOx1_ASAP7_75t_L"}]]
      set tie [odb::dbInst_create $block $tie_master "sat_tie_[incr ties]"]
      lappend new_insts $tie
      set net [odb::dbNet_create $block "sat_tie_net_$ties"]
      [$tie findITerm [expr {$value ? "H" : "L"}]] connect $net
    }
  }
  # Clock pins are joined to the tree once the register is placed.
  if {[sat_is_clock_pin $iterm]} {
    dict set clock_sources $name $net
    continue
  }
  sat_touch $net
  $iterm connect $net
}

# CHANGED REGISTERS
# Each takes its new next state; the cone that fed it before is swept once it drives nothing.
set swept 0
foreach item $sat_changed {
  lassign $item name pin value
  set iterm [[$block findInst $name] findITerm $pin]
  set old [$iterm getNet]
  sat_cut $old
  $iterm disconnect
  $iterm connect [$block findNet $value]
  incr swept [sat_sweep $old]
}
puts "ECO: [llength $sat_changed] registers take a new next state, $swept cells of their old cones swept"

# PLACEMENT
# Each new cell goes into filler next to what it connects to; filler is removed only under it.
sat_place $new_insts $::env(OBJECTS_DIR)/sat_layout_1.json $::env(OBJECTS_DIR)/sat_place_1.tcl

# CLOCKS
# A new register joins the leaf net of the nearest register on the same clock or clock gate.
foreach inst $new_registers {
  set source [dict get $clock_sources [$inst getName]]
  set leaf [sat_nearest_leaf $source $inst]
  sat_touch $leaf
  [$inst findITerm CLK] connect $leaf
}

# SCAN
# A new register is stitched in beside the nearest register of a chain, and takes that
# register's scan enable.
sat_scan $new_registers $::env(FXC_SAT_CHAINS) $::env(RESULTS_DIR)/scan_chains.txt

# HOLD CELLS
# Hold is estimated from the placement, as the flow's own repair after the tree does, and held to
# the flow's hold margin at the new registers' inputs, at the scan inputs that they now drive and
# at the changed registers' inputs. Those pins get delay cells up to the margin.
sat_unroute $new_insts
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set hold_cells [sat_hold_cells [sat_hold_pins $new_registers $sat_changed] $::env(FXC_HOLD_MARGIN)]
puts "ECO: [llength $hold_cells] delay cells for hold"

# REPEATERS
# The cells of the release keep their sizes: only new cells and nets are repaired.
set before_repair [sat_inst_names]
sat_freeze_old $new_insts
repair_design -slew_margin $::env(FXC_SLEW_MARGIN) -cap_margin $::env(FXC_CAP_MARGIN)
repair_timing -setup -setup_margin $::env(FXC_SETUP_MARGIN) -skip_last_gasp
sat_thaw_old
set repaired [concat $hold_cells [sat_new_since $before_repair]]
puts "ECO: repair added [expr {[llength $repaired] - [llength $hold_cells]}] cells"
if {[llength $repaired]} {
  sat_place $repaired $::env(OBJECTS_DIR)/sat_layout_2.json $::env(OBJECTS_DIR)/sat_place_2.tcl
}
lappend new_insts {*}$repaired
# The sites of the swept cells are filled, so that every row's n-well runs on to its taps.
filler_placement -prefix SAT_FILL_ {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R \
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
global_connect

# GLOBAL ROUTE
# Nets whose pins changed lose their wires and get new guides; every other net keeps its wires and
# its guides. The database is saved here, and route.tcl routes it in a session of its own.
sat_prepare_route $new_insts

# RESULT
set added [expr {[sat_cell_count] - $start_cells}]
puts "ECO: $added cells more than the release, [llength $::sat_removed_fillers] fillers removed"
# The removed cells of the netlist, and apart from them the filler removed under new cells.
set out [open $::env(RESULTS_DIR)/sat_removed.txt w]
puts $out [join $::sat_swept \n]
close $out
set out [open $::env(RESULTS_DIR)/sat_removed_fillers.txt w]
puts $out [join $::sat_removed_fillers \n]
close $out
set out [open $::env(RESULTS_DIR)/sat_touched.txt w]
puts $out [join [lsort [dict keys $::sat_touched]] \n]
close $out
log_cmd write_db $::env(RESULTS_DIR)/6_0_sat_grt.odb
puts [format "ECO run time: %d s" [expr {[clock seconds] - $start_time}]]
