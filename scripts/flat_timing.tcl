set corner $::env(FXC_FLAT_CORNER)
set difference $::env(FXC_FLAT_DIFFERENCE)
set copies {u_west u_east}

# LIBRARIES
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavour $::env(FXC_FLAT_FLAVOURS) {
  foreach group {AO_%sVT_%s_nldm_211120.lib.gz INVBUF_%sVT_%s_nldm_220122.lib.gz OA_%sVT_%s_nldm_211120.lib.gz
                 SEQ_%sVT_%s_nldm_220123.lib SIMPLE_%sVT_%s_nldm_211120.lib.gz} {
    read_liberty $library_dir/asap7sc7p5t_[format $group $flavour $corner]
  }
}
foreach macro {fakeram_256x128 fakeregfile_64x64} {
  read_liberty $library_dir/$macro.lib
}

# NETLISTS AND CONSTRAINTS
read_verilog $::env(FXC_FLAT_BLOCK_NETLIST)
read_verilog $::env(FXC_FLAT_TOP_NETLIST)
link_design fxc_pair
set ::clock_tree_built 1
foreach file $::env(FXC_FLAT_SDC) {
  source $file
}

# The top's SDC leaves out what lies inside the copies, such as the clock crossings and the SRAM
# derates, since its copies are abstracts there. The block's SDC gives them here, with its clocks
# left out because the top has defined them on the same ports.
# The copies' registers run on the top's copy clocks, so the block's exceptions on core_clk are
# given to those clocks as well.
rename create_clock top_create_clock
proc create_clock {args} {}
rename get_clocks top_get_clocks
proc get_clocks {args} {
  set clocks [top_get_clocks {*}$args]
  if {[lsearch -exact $args core_clk] >= 0} {
    lappend clocks {*}[top_get_clocks -quiet {core_clk_west core_clk_east}]
  }
  return $clocks
}
foreach file $::env(FXC_FLAT_BLOCK_SDC) {
  source $file
}
rename get_clocks ""
rename top_get_clocks get_clocks
rename create_clock ""
rename top_create_clock create_clock
set_propagated_clock [all_clocks]

# PARASITICS
# The SPEF is read after the SDC, because a load set after it is timed wrongly until it is read again.
foreach copy $copies {
  read_spef -path $copy $::env(FXC_FLAT_BLOCK_SPEF)
}
read_spef $::env(FXC_FLAT_TOP_SPEF)
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found \d+ unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers} $annotation -> listed partial]} {
  error "no parasitic annotation report"
}
set unannotated {}
foreach name [split $listed \n] {
  set name [string trim $name]
  if {$name eq ""} continue
  if {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
  } else {
    set net [get_nets -quiet -of_objects [get_pins $name]]
  }
  if {$net eq "" || $net eq "NULL"} continue
  set loads [llength [get_pins -quiet -of_objects $net -filter "direction==input"]]
  incr loads [llength [get_ports -quiet -of_objects $net -filter "direction==output"]]
  if {$loads} { lappend unannotated $name }
}
puts "Loaded drivers without parasitics: [llength $unannotated] [lrange $unannotated 0 4]"
puts "Drivers whose parasitics stop at a copy's edge: $partial"

# CLOCK ENTRY OF EACH COPY
# {copy {pin driver}}: the leaf pins inside each copy that the top's core_clk net reaches.
report_worst_slack -max -digits 1
set entries {}
foreach copy $copies {
  set pins [get_pins -quiet -of_objects [get_nets $copy/core_clk] -filter "direction==input"]
  if {![llength $pins]} {
    error "no leaf pin on $copy/core_clk"
  }
  foreach pin $pins {
    set edges [get_timing_edges -to $pin]
    if {[llength $edges] != 1} {
      error "[get_full_name $pin] has [llength $edges] wire arcs into it"
    }
    dict lappend entries $copy [list $pin [get_property $edges from_pin]]
  }
}

proc arrival {pin edge side} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] $edge $side]
  if {$path eq "NULL"} {
    error "no clock arrival at [get_full_name $pin]"
  }
  return [expr {[$path arrival] * 1e12}]
}

# Mean entry arrival of a copy in ps.
proc entry_arrival {pins edge side} {
  set sum 0
  foreach entry $pins {
    set sum [expr {$sum + [arrival [lindex $entry 0] $edge $side]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# The wire arc into each entry pin, as extracted, before any shift.
set base {}
dict for {copy pins} $entries {
  foreach entry $pins {
    lassign $entry pin driver
    set edge [get_timing_edges -from $driver -to $pin]
    foreach edge_name {rise fall} {
      foreach side {min max} {
        dict set base [get_full_name $pin] $edge_name $side [get_property $edge delay_${side}_$edge_name]
      }
    }
  }
}

proc assign_entry {copy edge_name side extra} {
  foreach entry [dict get $::entries $copy] {
    lassign $entry pin driver
    set delay [dict get $::base [get_full_name $pin] $edge_name $side]
    set_assigned_delay -net -$edge_name -$side -from $driver -to $pin [expr {$delay + $extra}]
  }
}

# CLOCK DIFFERENCE
# The late copy's entry wires are lengthened until its clock arrives the given difference after the
# early copy's, for each edge and side. The derates scale the added delay, so the first guess is
# corrected once by the shift it gave. A tree already apart by more is left as it is. Assigned
# delays leave the arrivals stale until timing is found again.
proc shift_clock {early late target} {
  set combinations {{rise min} {rise max} {fall min} {fall max}}
  foreach combination $combinations {
    foreach copy [list $early $late] {
      assign_entry $copy {*}$combination 0
    }
  }
  find_timing
  set needed {}
  set before {}
  foreach combination $combinations {
    dict set before $combination [entry_arrival [dict get $::entries $late] {*}$combination]
    dict set needed $combination [expr {[entry_arrival [dict get $::entries $early] {*}$combination] + $target
                                        - [dict get $before $combination]}]
    if {[dict get $needed $combination] > 0} {
      assign_entry $late {*}$combination [dict get $needed $combination]
    }
  }
  find_timing
  foreach combination $combinations {
    set gained [expr {[entry_arrival [dict get $::entries $late] {*}$combination] - [dict get $before $combination]}]
    if {[dict get $needed $combination] > 0} {
      assign_entry $late {*}$combination [expr {[dict get $needed $combination] ** 2 / $gained}]
    }
  }
  find_timing
  foreach combination $combinations {
    set apart [expr {[entry_arrival [dict get $::entries $late] {*}$combination]
                     - [entry_arrival [dict get $::entries $early] {*}$combination]}]
    if {$apart < $target - 0.5 || ([dict get $needed $combination] > 0 && $apart > $target + 0.5)} {
      error [format "clock entries are %.1f ps apart at %s, not %.1f ps" $apart $combination $target]
    }
  }
}

proc entry_report {} {
  foreach edge_name {rise fall} {
    foreach side {min max} {
      set line [format "  %-4s %-3s" $edge_name $side]
      foreach copy $::copies {
        append line [format "  %s %6.1f ps" $copy [entry_arrival [dict get $::entries $copy] $edge_name $side]]
      }
      puts $line
    }
  }
}

puts "Clock entry as extracted:"
entry_report

# TIMING
foreach early $copies {
  set late [lindex [lsearch -inline -all -not -exact $copies $early] 0]
  set label "$corner $early early"
  shift_clock $early $late $difference
  puts "\nClock entry, $label:"
  entry_report
  foreach side {max min} {
    set check [expr {$side eq "max" ? "setup" : "hold"}]
    set slack [expr {[sta::worst_slack_cmd $side] * 1e12}]
    set total [expr {[sta::total_negative_slack_cmd $side] * 1e12}]
    report_checks -path_delay $side -format full_clock_expanded -fields {slew cap} -digits 1
    report_checks -path_delay $side -through [get_pins [lindex $copies 1]/*] -format full_clock_expanded -digits 1
    puts [format "RESULT %s %s %s worst %.1f ps total %.1f ps" $corner $early $check $slack $total]
  }
}
