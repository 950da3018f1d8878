# BOOKKEEPING
set ::sat_touched [dict create]
set ::sat_cut [dict create]
set ::sat_removed_fillers {}
set ::sat_swept {}

proc sat_touch {net} {
  if {$net ne "NULL" && ![$net isSpecial]} {
    dict set ::sat_touched [$net getName] $net
  }
}

# A net that loses a pin keeps no wire, since its old wire still reaches that pin. A net that only
# gains pins keeps its wires, and the router joins the new pins to them.
proc sat_cut {net} {
  if {$net ne "NULL" && ![$net isSpecial]} {
    sat_touch $net
    dict set ::sat_cut [$net getName] $net
  }
}

# Names keep their escaped brackets, so the variable is split on spaces and not read as a list.
proc sat_env_list {name} {
  if {![info exists ::env($name)]} { return {} }
  return [lsearch -all -inline -not [split $::env($name) " "] {}]
}

proc sat_cell_count {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![sat_is_filler $inst]} { incr count }
  }
  return $count
}

proc sat_inst_names {} {
  set names [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set names [$inst getName] 1
  }
  return $names
}

proc sat_is_filler {inst} {
  return [regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]
}

proc sat_is_clock_pin {iterm} {
  return [expr {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "CLK"}]
}

proc sat_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc sat_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc sat_json {text} {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

# SWEEP
# A combinational cell whose outputs drive nothing goes, and so do the cells that fed only it.
proc sat_sweep {net} {
  set block [ord::get_db_block]
  set count 0
  set queue [list $net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [llength [$net getBTerms]]} continue
    set driver ""
    set loaded 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { set loaded 1 }
    }
    if {$loaded || $driver eq ""} continue
    set master [$driver getMaster]
    if {[$master isBlock] || [$master isSequential] || [regexp {^(SDF|DFF|DLL|DHL|ICG|TIE)} [$master getName]]} continue
    set inputs {}
    foreach iterm [$driver getITerms] {
      set other [$iterm getNet]
      if {$other eq "NULL" || [$other isSpecial]} continue
      if {[$iterm isInputSignal]} { lappend inputs $other }
    }
    puts "ECO: swept [$driver getName] ([$master getName])"
    lappend ::sat_swept [$driver getName]
    set ::sat_touched [dict remove $::sat_touched [$net getName]]
    set ::sat_cut [dict remove $::sat_cut [$net getName]]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr count
    foreach other $inputs {
      sat_cut $other
      lappend queue $other
    }
  }
  return $count
}

# PLACEMENT
# The database's rows, filler and the cells to place go to place.py, which picks a slot in filler
# for each cell; its answer is applied here.
proc sat_place {insts layout_file tcl_file} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set placing [dict create]
  foreach inst $insts { dict set placing [$inst getName] 1 }
  set out [open $layout_file w]
  set row [lindex [$block getRows] 0]
  puts $out "\{\"dbu\": [$block getDbUnitsPerMicron], \"site_width\": [[$row getSite] getWidth],"
  set rows {}
  foreach row [$block getRows] {
    lassign [$row getOrigin] x y
    lappend rows "\{\"y\": $y, \"height\": [[$row getSite] getHeight], \"orient\": \"[$row getOrient]\"\}"
  }
  puts $out "\"rows\": \[[join $rows ,]\],"
  set fillers {}
  foreach inst [$block getInsts] {
    if {![sat_is_filler $inst] || [$inst getPlacementStatus] eq "NONE"} continue
    set box [$inst getBBox]
    lappend fillers "\[[sat_json [$inst getName]], \"[[$inst getMaster] getName]\", [$box xMin], [$box yMin], [$box getDX]\]"
  }
  puts $out "\"fillers\": \[[join $fillers ,]\],"
  set cells {}
  set anchors {}
  set links {}
  foreach inst $insts {
    set name [$inst getName]
    lappend cells "\[[sat_json $name], [[$inst getMaster] getWidth]\]"
    set points {}
    set linked {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      # A net of the release anchors a new cell at its driver; a new net at every placed pin.
      set old [expr {![string match sat_* [$net getName]] && ![dict exists $placing [$net getName]]}]
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} continue
        if {[dict exists $placing [$other_inst getName]]} {
          lappend linked [sat_json [$other_inst getName]]
        } elseif {[$other_inst isPlaced] && (!$old || [$other isOutputSignal])} {
          lappend points "\[[join [sat_centre $other_inst] ,]\]"
        }
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend points "\[[expr {([$box xMin] + [$box xMax]) / 2}],[expr {([$box yMin] + [$box yMax]) / 2}]\]"
      }
    }
    lappend anchors "[sat_json $name]: \[[join $points ,]\]"
    lappend links "[sat_json $name]: \[[join $linked ,]\]"
  }
  puts $out "\"cells\": \[[join $cells ,]\],"
  puts $out "\"anchors\": \{[join $anchors ,]\},"
  puts $out "\"links\": \{[join $links ,]\},"
  set masters {}
  foreach name {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L} {
    lappend masters "\[\"$name\", [[$db findMaster $name] getWidth]\]"
  }
  puts $out "\"fill_masters\": \[[join $masters ,]\]\}"
  close $out

  puts [exec python3 $::env(FXC_ROOT)/flow/fxc/saturation/place.py --layout $layout_file --tcl $tcl_file]
  source $tcl_file
  foreach name $sat_removed_fillers {
    set filler [$block findInst $name]
    if {$filler eq "NULL"} { error "ECO: no filler $name" }
    odb::dbInst_destroy $filler
    lappend ::sat_removed_fillers $name
  }
  foreach item $sat_placement {
    lassign $item name x y orient
    set inst [$block findInst $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  set count 0
  foreach item $sat_fill {
    lassign $item master_name x y orient
    while {[$block findInst "sat_fill_[incr ::sat_fill_count]"] ne "NULL"} {}
    set filler [odb::dbInst_create $block [$db findMaster $master_name] "sat_fill_$::sat_fill_count"]
    $filler setOrient $orient
    $filler setLocation $x $y
    $filler setPlacementStatus PLACED
  }
}
set ::sat_fill_count 0

# CLOCK LEAVES
# The sinks of a clock net are found through the tree's buffers, stopping at clock gates.
proc sat_nearest_leaf {source inst} {
  set target [sat_centre $inst]
  set best ""
  set best_distance 0
  set queue [list $source]
  set seen [dict create]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set sink [$iterm getInst]
      if {$sink eq $inst} continue
      set master_name [[$sink getMaster] getName]
      if {[regexp {^(BUF|HB)} $master_name]} {
        foreach output [$sink getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
        }
      } elseif {[regexp {^(SDF|DFF)} $master_name] && [[$iterm getMTerm] getName] eq "CLK"} {
        set distance [sat_distance $target [sat_centre $sink]]
        if {$best eq "" || $distance < $best_distance} {
          set best $net
          set best_distance $distance
        }
      }
    }
  }
  if {$best eq ""} { error "ECO: no register sink under [$source getName]" }
  return $best
}

# SCAN
# Each new register goes into a chain just ahead of the nearest chained register: it takes that
# register's scan input and scan enable, and feeds that register's scan input in turn.
proc sat_scan {registers chains_in chains_out} {
  set block [ord::get_db_block]
  set chains {}
  set file [open $chains_in]
  set header {}
  set lines {}
  while {[gets $file line] >= 0} {
    if {[regexp {^chain (\d+) (\S+) (\S+) (\S+) \d+$} $line -> index clock scan_in scan_out]} {
      dict set chains $index [dict create head [list $index $clock $scan_in $scan_out] flops {} tail {}]
      set current $index
    } elseif {[regexp {^\s+\d+ (\S+) \d+$} $line -> name]} {
      dict with chains $current { lappend flops $name }
    } elseif {[regexp {^(lockup|end) } $line]} {
      dict with chains $current { lappend tail $line }
    } elseif {[regexp {^#} $line]} {
      lappend header $line
    } else {
      error "ECO: unread line in $chains_in: $line"
    }
  }
  close $file

  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $registers] {
    set target [sat_centre $inst]
    set best ""
    dict for {index chain} $chains {
      # Every new register runs on core_clk, so the apb_clk chain takes none.
      if {[lindex [dict get $chain head] 1] ne "core_clk"} continue
      set position 0
      foreach name [dict get $chain flops] {
        set other [$block findInst $name]
        set distance [sat_distance $target [sat_centre $other]]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $index $position $other]
        }
        incr position
      }
    }
    lassign $best distance index position next
    set input [[$next findITerm SI] getNet]
    sat_touch $input
    [$inst findITerm SI] connect $input
    [$inst findITerm SE] connect [[$next findITerm SE] getNet]
    sat_touch [[$next findITerm SE] getNet]
    set output [[$inst findITerm QN] getNet]
    if {$output eq "NULL"} {
      set output [odb::dbNet_create $block "scan_[$inst getName]"]
      [$inst findITerm QN] connect $output
    }
    sat_cut $input
    [$next findITerm SI] disconnect
    [$next findITerm SI] connect $output
    sat_touch $output
    set flops [dict get $chains $index flops]
    dict set chains $index flops [linsert $flops $position [$inst getName]]
    puts "ECO: [$inst getName] joins chain $index at position $position, ahead of [$next getName]"
  }

  set out [open $chains_out w]
  puts $out [join $header \n]
  dict for {index chain} $chains {
    set flops [dict get $chain flops]
    puts $out "chain [join [dict get $chain head] { }] [llength $flops]"
    set position 0
    foreach name $flops {
      puts $out "  $position $name [expr {$position % 2}]"
      incr position
    }
    foreach line [dict get $chain tail] {
      if {[regexp {^end (\d+) inverted} $line -> number]} {
        set line "end $number inverted [expr {[llength $flops] % 2}]"
      }
      puts $out $line
    }
    puts "ECO: chain $index holds [llength $flops] flops"
  }
  close $out
}

# REPAIR SCOPE
proc sat_freeze_old {new_insts} {
  set block [ord::get_db_block]
  set new [dict create]
  foreach inst $new_insts { dict set new [$inst getName] 1 }
  set ::sat_frozen_insts {}
  set ::sat_frozen_nets {}
  foreach inst [$block getInsts] {
    if {[dict exists $new [$inst getName]] || [$inst isDoNotTouch]} continue
    $inst setDoNotTouch 1
    lappend ::sat_frozen_insts $inst
  }
  foreach net [$block getNets] {
    if {[string match sat_* [$net getName]] || [$net isDoNotTouch] || [$net isSpecial]} continue
    $net setDoNotTouch 1
    lappend ::sat_frozen_nets $net
  }
}

proc sat_thaw_old {} {
  foreach inst $::sat_frozen_insts { $inst setDoNotTouch 0 }
  foreach net $::sat_frozen_nets { $net setDoNotTouch 0 }
}

proc sat_new_since {names} {
  set added {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $names [$inst getName]]} { lappend added $inst }
  }
  return $added
}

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

# ROUTING OF THE TOUCHED NETS
# Every net of a new cell, and every net whose pins changed, is routed; the nets that lost a pin
# lose their wires first.
proc sat_unroute {insts} {
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} { sat_touch $net }
    }
  }
  # Every net whose pins changed loses its wires and is routed again from its guides.
  set destroyed 0
  dict for {name net} $::sat_touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  return $destroyed
}

proc sat_prepare_route {insts} {
  set destroyed [sat_unroute $insts]
  puts "ECO: [dict size $::sat_touched] nets to route, $destroyed more lose their wires"
  # Every net keeps its guides. The detailed router keeps the wires of nets that are already
  # routed and routes the others, and it may rip up and reroute a neighbour where a new wire needs
  # its track; without guides a neighbour cannot move, and the new wires short to it.
  log_cmd global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_sat.rpt
}

# A pin without an access point loses the wires of its cell's nets and of the cells beside it.
proc sat_free_pin {iterm} {
  set block [ord::get_db_block]
  set inst [$iterm getInst]
  set box [$inst getBBox]
  set row_y [$box yMin]
  set left [expr {[$box xMin] - 1000}]
  set right [expr {[$box xMax] + 1000}]
  set neighbours [list $inst]
  foreach other [$block getInsts] {
    set other_box [$other getBBox]
    if {$other ne $inst && abs([$other_box yMin] - $row_y) <= [$box getDY]
        && [$other_box xMax] >= $left && [$other_box xMin] <= $right} {
      lappend neighbours $other
    }
  }
  set nets 0
  foreach other $neighbours {
    foreach other_iterm [$other getITerms] {
      set net [$other_iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr nets
      }
    }
  }
  puts "ECO: [$inst getName]/[[$iterm getMTerm] getName]: $nets nets of [llength $neighbours] cells around it lose their wires"
}

# WIRES AGAINST THE BASE
# wire_diff.py sorts the nets of the routed ECO by how their routing differs from the base's: the
# same, only patches changed, moved, touched by the ECO or new. The counts go to the log, which
# shows how much of the design the router redrew, and the names to objects/.../sat_wire_classes.txt.
proc sat_wire_report {base_def touched_file} {
  set routed_def $::env(OBJECTS_DIR)/sat_routed.def
  write_def $routed_def
  puts [exec python3 $::env(FXC_ROOT)/flow/fxc/saturation/wire_diff.py $base_def $routed_def \
    --touched $touched_file --list $::env(OBJECTS_DIR)/sat_wire_classes.txt]
  file delete $routed_def
}

# EXTRACTION
proc fxc_eco_extract {spef} {
  log_cmd extract_parasitics -ext_model_file $::env(RCX_RULES)
  log_cmd write_spef $spef
  fxc_eco_read_parasitics $spef
}

# HOLD CELLS
proc sat_hold_pins {registers changed} {
  set pins {}
  foreach inst $registers {
    foreach pin {D SI} { lappend pins [get_pins -of_objects [get_cells [$inst getName]] -filter "name == $pin"] }
    # The register after a new one in its chain
    set output [[$inst findITerm QN] getNet]
    foreach iterm [$output getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend pins [get_pins -of_objects [get_cells [[$iterm getInst] getName]] -filter "name == SI"]
      }
    }
  }
  foreach item $changed {
    lassign $item name pin
    lappend pins [get_pins -of_objects [get_cells $name] -filter "name == $pin"]
  }
  return $pins
}

proc sat_pin_hold {pin} {
  set worst ""
  foreach path [find_timing_paths -to $pin -path_delay min -group_path_count 1] {
    # The path's slack property is in the user's time unit, ps.
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  return $worst
}

proc sat_hold_cells {pins target} {
  set block [ord::get_db_block]
  set added {}
  foreach pin $pins {
    set name [get_full_name $pin]
    for {set count 0} {$count < 6} {incr count} {
      set slack [sat_pin_hold $pin]
      if {$slack eq "" || $slack >= $target} break
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      set location [sat_centre $inst]
      set buffer "sat_hold_[llength $added]"
      insert_buffer -buffer_cell HB4xp67_ASAP7_75t_L -load_pins $pin -buffer_name $buffer \
        -net_name "${buffer}_net" -location [lmap value $location {expr {$value / double([$block getDbUnitsPerMicron])}}]
      # The buffer's name may carry a suffix, so it is found as the pin's new driver.
      set driver ""
      foreach iterm [[[sta::sta_to_db_pin $pin] getNet] getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
      }
      if {$driver eq "" || [[$driver getMaster] getName] ne "HB4xp67_ASAP7_75t_L"} {
        error "ECO: no delay cell in front of $name"
      }
      sat_cut [[$driver findITerm A] getNet]
      lappend added $driver
      sat_touch [[sta::sta_to_db_pin $pin] getNet]
      puts [format "ECO: %s hold %.2f ps, delay cell %s added" $name $slack $buffer]
    }
    set slack [sat_pin_hold $pin]
    if {$slack ne "" && $slack < $target} {
      puts [format "ECO: %s still at %.2f ps of hold after six delay cells" $name $slack]
    } elseif {$count} {
      puts [format "ECO: %s hold %.2f ps with %d delay cells" $name $slack $count]
    }
  }
  return $added
}

# DETAILED ROUTE
# The router can stop on a pin without an access point (DRT-1231) on a net that the ECO did not
# touch. That net loses its wires too and the route runs again.
proc sat_detailed_route {drc_report} {
  set route_args {}
  append_env_var route_args dbProcessNode -db_process_node 1
  append_env_var route_args OR_SEED -or_seed 1
  append_env_var route_args OR_K -or_k 1
  append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
  append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
  # For a look at the violations after the first passes, FXC_SAT_ROUTE_END_ITER stops the router
  # early; the stage then writes the report and stops without a database.
  append_env_var route_args FXC_SAT_ROUTE_END_ITER -droute_end_iter 1
  utl::teeStringBegin
  set failed [catch {
    log_cmd detailed_route -output_drc $drc_report -output_maze $::env(OBJECTS_DIR)/sat_maze.log \
      -verbose 1 {*}$route_args
  } message]
  set route_messages [utl::teeStringEnd]
  if {$failed} {
    # A pin without an access point stops the router. It is recorded, and the next run of the
    # stage frees it before routing.
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $route_messages]
    if {[llength $pins]} {
      set out [open $::env(FXC_SAT_FREE_FILE) a]
      foreach {match pin} $pins { puts $out $pin }
      close $out
      puts "ECO: the router stopped on pins without an access point; they are recorded in $::env(FXC_SAT_FREE_FILE)"
      exit 3
    }
    error $message
  }
  if {[info exists ::env(FXC_SAT_ROUTE_END_ITER)]} {
    error "ECO: the router was stopped after $::env(FXC_SAT_ROUTE_END_ITER) passes; see $drc_report"
  }
  if {![design_is_routed]} {
    error "ECO: routing left unrouted nets"
  }
  set drc_count 0
  if {[file exists $drc_report]} {
    set file [open $drc_report]
    set drc_count [regexp -all -line {^\s*violation type:} [read $file]]
    close $file
  }
  puts "ECO: $drc_count DRC violations after detailed routing"
  if {$drc_count} {
    log_cmd write_db $::env(RESULTS_DIR)/6_0_sat-failed.odb
    error "ECO: routing left $drc_count DRC violations, see $drc_report"
  }
  set antennas [check_antennas -report_file $::env(REPORTS_DIR)/6_0_sat_antennas.log]
  puts "ECO: $antennas antenna violations"
  if {$antennas} {
    repair_antennas
    detailed_route -output_drc $drc_report -verbose 1 {*}$route_args
    if {[check_antennas -report_file $::env(REPORTS_DIR)/6_0_sat_antennas_2.log]} {
      error "ECO: antenna violations remain after one repair"
    }
  }
}
