# Timing of the routed pair at one corner and in one mode, with either copy clocked 30 ps late.
# FXC_PAIR_MODE is func (the flow's constraints) or shift (the sign-off's shift constraints).
set corner $::env(FXC_PAIR_CORNER)
set mode [expr {[info exists ::env(FXC_PAIR_MODE)] ? $::env(FXC_PAIR_MODE) : "func"}]
read_db $::env(RESULTS_DIR)/6_final.odb
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_spef $::env(RESULTS_DIR)/6_final.spef
set ::clock_tree_built 1
switch $mode {
  func {
    source $::env(SDC_FILE)
  }
  shift {
    foreach file {fxc_pair_shift.sdc fxc_pair_clocks.sdc fxc_pair_ports.sdc} {
      source $::env(FXC_ROOT)/constraints/$file
    }
  }
  default {
    error "FXC_PAIR_MODE is $mode, not func or shift"
  }
}
set_propagated_clock [all_clocks]

source $::env(FXC_ROOT)/flow/fxc_pair/clock_pins.tcl
fxc_pair_clock_difference

proc worst {side args} {
  set slacks [lmap end [find_timing_paths -path_delay $side -sort_by_slack {*}$args] {get_property $end slack}]
  if {![llength $slacks]} { return "none" }
  return [format "%.1f" [tcl::mathfunc::min {*}$slacks]]
}

# CASES
# A copy clocked late takes the 30 ps from the hold of paths into it and from the setup of paths
# out of it. The two sides of the seam swap roles between the cases.
set late 30
set cases [dict create \
  both      {west_east {60 40} east_west {60 40}} \
  east_late [list west_east [list 30 [expr {10 + $late}]] east_west [list [expr {30 + $late}] 10]] \
  west_late [list west_east [list [expr {30 + $late}] 10] east_west [list 30 [expr {10 + $late}]]]]

puts "corner $corner, mode $mode: setup and hold slack in ps"
dict for {name directions} $cases {
  dict for {direction margins} $directions {
    lassign [split $direction _] from to
    lassign $margins setup hold
    set launch [get_clocks core_clk_$from]
    set capture [get_clocks core_clk_$to]
    set_clock_uncertainty -setup $setup -from $launch -to $capture
    set_clock_uncertainty -hold $hold -from $launch -to $capture
  }
  set line [format "  %-9s" $name]
  foreach direction {west_east east_west} {
    lassign [split $direction _] from to
    append line [format "  %s to %s: setup %s, hold %s" $from $to \
      [worst max -from [get_clocks core_clk_$from] -to [get_clocks core_clk_$to]] \
      [worst min -from [get_clocks core_clk_$from] -to [get_clocks core_clk_$to]]]
  }
  append line [format "  all paths: setup %s, hold %s" [worst max] [worst min]]
  puts $line
}

# The seam paths in full, with both directions at 60 and 40 ps.
foreach {from to} {west east east west} {
  set_clock_uncertainty -setup 60 -from [get_clocks core_clk_$from] -to [get_clocks core_clk_$to]
  set_clock_uncertainty -hold 40 -from [get_clocks core_clk_$from] -to [get_clocks core_clk_$to]
}
report_checks -path_delay min -from [get_clocks core_clk_west] -to [get_clocks core_clk_east] \
  -fields {slew cap} -digits 1
report_checks -path_delay max -from [get_clocks core_clk_east] -to [get_clocks core_clk_west] \
  -fields {slew cap} -digits 1
