set library_list [open $::env(COMPARE_LIBRARIES)]
set libraries [read $library_list]
close $library_list
foreach library $libraries {
  read_liberty $library
}
read_verilog $::env(COMPARE_NETLIST)
link_design fxc

# CONSTRAINTS
# The loads are set before the parasitics are read, since OpenSTA times a later set_load wrongly.
# write_timing_model leaves derates and clock uncertainty out of the model, so they are removed here too.
source $::env(COMPARE_SDC)
read_spef $::env(COMPARE_SPEF)
set_propagated_clock [all_clocks]
unset_timing_derate
set_clock_uncertainty 0 [all_clocks]

# Drivers without loads, such as unused inputs and the tree's dummy loads, have no parasitics.
with_output_to_variable report { report_parasitic_annotation -report_unannotated }
set unannotated {}
foreach line [lrange [split $report \n] 1 end] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} continue
  set net [[sta::find_pin $name] net]
  if {$net ne "NULL" && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
    lappend unannotated $name
  }
}
if {[llength $unannotated]} {
  error "the SPEF leaves [llength $unannotated] loaded nets unannotated, such as [lrange $unannotated 0 4]"
}

set arcs [open $::env(COMPARE_ARCS) w]
proc ps {seconds} {
  format %.3f [expr {$seconds * 1e12}]
}

# PORTS
foreach port [get_ports *] {
  puts $arcs "port [get_full_name $port] [sta::port_direction $port]"
}

# CLOCK PORTS
set clock_ports {}
foreach clock [all_clocks] {
  set sources [get_property $clock sources]
  if {[llength $sources] != 1} {
    error "clock [get_name $clock] has [llength $sources] sources"
  }
  dict set clock_ports [get_name $clock] [get_full_name [lindex $sources 0]]
}

# SETUP AND HOLD OF THE INPUTS
# Each input is launched at the clock's own edge, so that only paths captured by that clock count
# and the exceptions between the clocks stay out of the way.
set data_inputs [all_inputs -no_clocks]
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set_input_delay 0 -clock $clock $data_inputs
  foreach port $data_inputs {
    foreach data_edge {rise fall} {
      set worst {}
      foreach path_end [find_timing_paths -${data_edge}_from $port -path_delay min_max \
                          -group_path_count 1000000 -endpoint_path_count 1] {
        set edge [$path_end target_clk_edge]
        if {$edge eq "NULL" || [get_name [$edge clock]] ne $clock_name} continue
        set clock_edge [expr {[$edge transition] eq "^" ? "rise" : "fall"}]
        set arrival [$path_end data_arrival_time]
        set latency [$path_end target_clk_delay]
        if {[$path_end min_max] eq "max"} {
          set key [list setup $clock_edge]
          set value [expr {$arrival - $latency + [$path_end margin]}]
        } else {
          set key [list hold $clock_edge]
          set value [expr {$latency - $arrival + [$path_end margin]}]
        }
        if {![dict exists $worst $key] || $value > [dict get $worst $key]} {
          dict set worst $key $value
        }
      }
      dict for {key value} $worst {
        lassign $key kind clock_edge
        puts $arcs "arc $kind [get_full_name $port] [dict get $clock_ports $clock_name] $clock_edge $data_edge [ps $value]"
      }
    }
  }
}

# CLOCK TO OUTPUT AND COMBINATIONAL DELAYS
# The latest arrival at each output for each launching clock edge, or from each input port.
sta::worst_slack_cmd max
sta::worst_slack_cmd min
foreach port [all_outputs] {
  set name [get_full_name $port]
  set load [expr {[sta::port_ext_pin_cap $port max] + [sta::port_ext_wire_cap $port max]}]
  set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
  foreach output_edge {rise fall} {
    set latest {}
    set paths [$vertex path_iterator $output_edge max]
    while {[$paths has_next]} {
      set path [$paths next]
      set start [[$path start_path] pin]
      if {[$start is_top_level_port]} {
        set key [list combinational [get_full_name $start] -]
        set value [$path arrival]
      } else {
        set tag [split [$path tag] " "]
        set clock_name [lindex $tag 3]
        if {![dict exists $clock_ports $clock_name]} continue
        set clock_edge [expr {[lindex $tag 4] eq "^" ? "rise" : "fall"}]
        set key [list clock_to_output [dict get $clock_ports $clock_name] $clock_edge]
        set value [expr {[$path arrival] - [[sta::find_clock $clock_name] time $clock_edge]}]
      }
      if {![dict exists $latest $key] || $value > [dict get $latest $key]} {
        dict set latest $key $value
      }
    }
    $paths finish
    dict for {key value} $latest {
      lassign $key kind related related_edge
      puts $arcs "arc $kind $name $related $related_edge $output_edge [ps $value] [format %.4f [expr {$load * 1e15}]]"
    }
  }
}

# CLOCK TREE
# The earliest and latest arrival of each clock edge at the clock pins of registers and SRAMs.
set tree {}
foreach pin [all_registers -clock_pins] {
  set vertex [lindex [$pin vertices] 0]
  foreach pin_edge {rise fall} {
    foreach side {min max} {
      set paths [$vertex path_iterator $pin_edge $side]
      while {[$paths has_next]} {
        set path [$paths next]
        set tag [split [$path tag] " "]
        if {[lsearch $tag "(clock"] < 0} continue
        set clock_name [lindex $tag 3]
        set clock_edge [expr {[lindex $tag 4] eq "^" ? "rise" : "fall"}]
        set key [list $side $clock_name $clock_edge]
        set value [expr {[$path arrival] - [[sta::find_clock $clock_name] time $clock_edge]}]
        if {![dict exists $tree $key] || [tcl::mathfunc::$side $value [dict get $tree $key]] == $value} {
          dict set tree $key $value
        }
      }
      $paths finish
    }
  }
}
dict for {key value} $tree {
  lassign $key side clock_name clock_edge
  puts $arcs "arc clock_tree_$side [dict get $clock_ports $clock_name] - - $clock_edge [ps $value]"
}

puts $arcs "end"
close $arcs
