source $::env(FXC_ROOT)/flow/fxc/views/design.tcl

# CONSTRAINTS
# The loads are set before the parasitics are read, since OpenSTA times a later set_load wrongly.
source $::env(FXC_VIEWS_SDC)
read_spef $::env(FXC_VIEWS_SPEF)
set_propagated_clock [all_clocks]

set written_sdc [file rootname $::env(FXC_VIEWS_OUTPUT)].check.sdc
write_sdc -no_timestamp $written_sdc
set sdc_file [open $written_sdc]
set driving_cells [regexp -all -inline -line {^set_driving_cell .*$} [read $sdc_file]]
close $sdc_file
file delete $written_sdc
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set name [get_full_name $source]
    foreach line $driving_cells {
      if {[regexp "\[\{ \]$name\[\} \]" $line]} {
        error "$name has a driving cell, which write_timing_model would add to every arc"
      }
    }
  }
}

# TIMING MODEL
write_timing_model -library_name fxc_$::env(FXC_VIEWS_CORNER) -cell_name fxc \
  $::env(FXC_VIEWS_OUTPUT)

# CLOCK TREE
# The earliest and latest arrival of each clock edge at the clock pins of the registers and SRAMs,
# which clock_tree.py writes onto the model's clock pins. Derates are removed first, as the model's
# other arcs carry none and the top applies its own.
unset_timing_derate
sta::worst_slack_cmd max
sta::worst_slack_cmd min
set tree {}
set sinks {}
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
        set key [list $clock_name $side $clock_edge]
        set arrival [expr {[$path arrival] - [[sta::find_clock $clock_name] time $clock_edge]}]
        if {![dict exists $tree $key] || [tcl::mathfunc::$side $arrival [dict get $tree $key]] == $arrival} {
          dict set tree $key $arrival
        }
        dict set sinks $clock_name [get_full_name $pin] 1
      }
      $paths finish
    }
  }
}
if {![dict size $tree]} {
  error "no clock reaches a register"
}
set tree_file [open $::env(FXC_VIEWS_TREE) w]
dict for {key arrival} $tree {
  lassign $key clock_name side clock_edge
  set port [get_full_name [lindex [get_property [get_clocks $clock_name] sources] 0]]
  puts $tree_file [format "%s %s %s %.5f %d" $port $side $clock_edge [expr {$arrival * 1e12}] \
    [dict size [dict get $sinks $clock_name]]]
}
close $tree_file
