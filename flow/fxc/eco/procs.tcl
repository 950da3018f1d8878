# PARASITICS
# One SPEF serves both corners, since the extraction rules have one corner. It is read once for
# each, because a single read_spef leaves the fast corner's hold a few ps off.
proc fxc_eco_read_parasitics {spef} {
  if {![file isfile $spef]} {
    error "ECO: SPEF $spef is missing"
  }
  foreach corner $::env(CORNERS) {
    log_cmd read_spef -corner $corner $spef
  }

  # A SPEF of another database leaves nets bare, which flatters both checks. Only drivers of
  # nets without a load may go without parasitics.
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {![regexp {Found \d+ unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers} $annotation \
          -> listed partial]} {
    error "ECO: no parasitic annotation report"
  }
  set bare {}
  foreach name [split $listed \n] {
    set name [string trim $name]
    if {$name eq ""} continue
    set net [expr {[get_ports -quiet $name] ne "" ? [get_nets -quiet $name] : [get_nets -quiet -of_objects [get_pins $name]]}]
    if {$net eq "" || $net eq "NULL"} continue
    if {[llength [get_pins -quiet -of_objects $net -filter "direction==input"]]
        || [llength [get_ports -quiet -of_objects $net -filter "direction==output"]]} {
      lappend bare $name
    }
  }
  if {[llength $bare] || $partial} {
    error "ECO: $spef leaves [llength $bare] loaded drivers and $partial drivers partly without parasitics,\
      such as [lrange $bare 0 4]"
  }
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

# UNCHANGED RESULT
proc fxc_eco_pass_on {reason start_time} {
  puts "ECO: $reason, so the variant is the input database unchanged"
  file copy -force $::env(FXC_ECO_ODB) $::env(RESULTS_DIR)/6_1_fill.odb
  write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
  puts [format "ECO run time: %d s" [expr {[clock seconds] - $start_time}]]
  exit
}

# ENDPOINTS UNDER A TARGET
# {pin slack}: the timer's pin of every hold (min) or setup (max) check under the target (ps), at
# either corner and its worst edge.
proc fxc_swap_below {path_delay target} {
  set found [dict create]
  foreach end [sta::find_timing_paths -path_delay $path_delay -slack_max $target -group_path_count 1000000 \
                 -endpoint_path_count 1] {
    set pin [$end pin]
    set slack [sta::time_sta_ui [$end slack]]
    if {![dict exists $found $pin] || $slack < [dict get $found $pin]} {
      dict set found $pin $slack
    }
  }
  return $found
}

proc fxc_swap_hold_below {target} {
  return [fxc_swap_below min $target]
}

proc fxc_swap_setup_below {target} {
  return [fxc_swap_below max $target]
}

proc fxc_swap_pin_hold {pin} {
  return [get_property $pin slack_min]
}

# The data cells of the worst setup path into a pin, from the endpoint back, as the timer's
# instances. Registers and SRAMs are left out.
proc fxc_swap_setup_cells {pin} {
  set end [lindex [sta::find_timing_paths -path_delay max -to $pin -group_path_count 1 \
                     -endpoint_path_count 1] 0]
  if {$end eq ""} {
    return {}
  }
  set cells {}
  foreach path_pin [[$end path] pins] {
    if {[$path_pin is_top_level_port]} continue
    set inst [$path_pin instance]
    if {[$inst liberty_cell] eq "NULL" || $inst in $cells} continue
    set master [[sta::sta_to_db_inst $inst] getMaster]
    if {[$master isSequential] || [$master isBlock]} continue
    lappend cells $inst
  }
  return [lreverse $cells]
}

# THRESHOLD FLAVOURS
# The next slower flavour of a master that the database and both corners' Liberty hold, or "".
proc fxc_swap_slower {master_name} {
  if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master_name -> stem flavour]} {
    return ""
  }
  foreach slower [lrange {SL L R} [expr {[lsearch {SL L R} $flavour] + 1}] end] {
    set name $stem$slower
    if {[[ord::get_db] findMaster $name] eq "NULL"} continue
    if {[sta::find_liberty_cell $name] eq "NULL"} continue
    return $name
  }
  return ""
}

# The next faster flavour, for a clock cell that only the capture path has, or a data cell of a
# setup path.
proc fxc_swap_faster {master_name} {
  if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master_name -> stem flavour]} {
    return ""
  }
  foreach faster [lreverse [lrange {SL L R} 0 [expr {[lsearch {SL L R} $flavour] - 1}]]] {
    set name $stem$faster
    if {[[ord::get_db] findMaster $name] eq "NULL"} continue
    if {[sta::find_liberty_cell $name] eq "NULL"} continue
    return $name
  }
  return ""
}

proc fxc_swap_box {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Each flavour of an ASAP7 master has the same outline and pins, so the wires stay as they are. A
# master that differs means a library that does not belong to the kit, and stops the stage.
proc fxc_swap_master {inst master_name} {
  set old [$inst getMaster]
  set new [[ord::get_db] findMaster $master_name]
  if {$new eq "NULL"} {
    error "ECO: no master $master_name"
  }
  if {[$old getWidth] != [$new getWidth] || [$old getHeight] != [$new getHeight]} {
    error "$master_name does not have the outline of [$old getName]"
  }
  foreach mterm [$old getMTerms] {
    set other [$new findMTerm [$mterm getName]]
    if {$other eq "NULL" || [fxc_swap_box [$mterm getBBox]] ne [fxc_swap_box [$other getBBox]]} {
      error "$master_name does not have the pin [$mterm getName] of [$old getName] in the same place"
    }
  }
  if {![$inst swapMaster $new]} {
    error "ECO: [$inst getName] could not take $master_name"
  }
  return [$old getName]
}

# CANDIDATES
# The cells that can slow the worst hold path into a pin, as {kind instance} with the timer's
# instance: data cells between the launching register and the endpoint, from the endpoint back,
# then the clock buffers that the launch path has and the capture path does not, from the
# register up. Last come the clock buffers and gates that only the capture path has, from the
# register up, which gain hold by taking a faster flavour.
proc fxc_swap_candidates {pin} {
  set end [lindex [sta::find_timing_paths -path_delay min -to $pin -group_path_count 1 \
                     -endpoint_path_count 1] 0]
  if {$end eq ""} {
    return {}
  }
  set capture {}
  set target_path [$end target_clk_path]
  if {$target_path ne "NULL" && $target_path ne ""} {
    foreach capture_pin [$target_path pins] { dict set capture $capture_pin 1 }
  }
  set start [get_property $end startpoint]
  set skip [list [[$end pin] instance]]
  if {![$start is_top_level_port]} { lappend skip [$start instance] }

  set data {}
  set clock {}
  set launch {}
  set side data
  foreach path_pin [[$end path] pins] {
    if {$path_pin eq $start} {
      set side clock
      continue
    }
    if {$side eq "clock"} { dict set launch $path_pin 1 }
    if {[$path_pin is_top_level_port]} continue
    set inst [$path_pin instance]
    set cell [$inst liberty_cell]
    if {$cell eq "NULL" || $inst in $skip || $inst in $data || $inst in $clock} continue
    if {$side eq "data"} {
      set master [[sta::sta_to_db_inst $inst] getMaster]
      if {![$master isSequential] && ![$master isBlock]} { lappend data $inst }
    } elseif {[sta::pin_direction $path_pin] eq "output" && ![dict exists $capture $path_pin]
              && ([$cell is_buffer] || [$cell is_inverter])} {
      lappend clock $inst
    }
  }
  set capture_cells {}
  if {$target_path ne "NULL" && $target_path ne ""} {
    foreach path_pin [lreverse [$target_path pins]] {
      if {[$path_pin is_top_level_port] || [dict exists $launch $path_pin]} continue
      if {[sta::pin_direction $path_pin] ne "output"} continue
      set inst [$path_pin instance]
      set cell [$inst liberty_cell]
      if {$cell eq "NULL" || $inst in $capture_cells} continue
      if {[$cell is_buffer] || [$cell is_inverter] || [string match ICG* [$cell name]]} {
        lappend capture_cells $inst
      }
    }
  }
  return [concat [lmap inst $data { list data $inst }] [lmap inst $clock { list clock $inst }] \
            [lmap inst $capture_cells { list capture $inst }]]
}

proc fxc_swap_outputs {inst} {
  set pins {}
  set iterator [$inst pin_iterator]
  while {[$iterator has_next]} {
    set pin [$iterator next]
    if {[sta::pin_direction $pin] eq "output" && [$pin net] ne "NULL"} { lappend pins $pin }
  }
  $iterator finish
  return $pins
}

# Registers and SRAMs below a clock buffer, through further buffers and clock gates.
proc fxc_swap_branch {inst} {
  set found {}
  set outputs [fxc_swap_outputs $inst]
  while {[llength $outputs]} {
    set outputs [lassign $outputs output]
    foreach load [get_pins -quiet -of_objects [$output net] -filter "direction==input"] {
      set sink [$load instance]
      set cell [$sink liberty_cell]
      set master [[sta::sta_to_db_inst $sink] getMaster]
      if {$cell ne "NULL" && ([$cell is_buffer] || [$cell is_inverter] || [string match ICG* [$cell name]])} {
        lappend outputs {*}[fxc_swap_outputs $sink]
      } elseif {[$master isSequential] || [$master isBlock]} {
        lappend found $sink
      }
    }
  }
  return $found
}

# Worst setup slack (ps) through a data cell, of every path that a launch clock buffer's branch
# launches, or of every path that a capture clock cell's branch captures.
proc fxc_swap_setup {kind inst} {
  set insts [expr {$kind eq "data" ? [list $inst] : [fxc_swap_branch $inst]}]
  set worst 1e30
  foreach sink $insts {
    set pins [expr {$kind eq "capture" ? [fxc_swap_data_inputs $sink] : [fxc_swap_outputs $sink]}]
    foreach pin $pins {
      set slack [get_property $pin slack_max]
      if {$slack ne "" && $slack < $worst} { set worst $slack }
    }
  }
  return $worst
}

proc fxc_swap_data_inputs {inst} {
  set pins {}
  set iterator [$inst pin_iterator]
  while {[$iterator has_next]} {
    set pin [$iterator next]
    if {[sta::pin_direction $pin] eq "input" && [$pin net] ne "NULL"
        && [get_property $pin lib_pin_name] ni {CLK clk}} { lappend pins $pin }
  }
  $iterator finish
  return $pins
}
