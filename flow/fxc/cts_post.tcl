set block [ord::get_db_block]
set_propagated_clock [all_clocks]

# SRAM CLOCK PINS
# Each SRAM clock pin joins the nearest leaf net of the ungated register tree, so that the SRAM is
# clocked with the registers around it and not a macro tree's depth ahead of them. Each pin gets a
# buffer of its own beside it. Hung on the leaf nets directly, the pins slowed those nets to
# 250 ps of slew.
proc ungated_leaf_nets {net} {
  set leaves {}
  set has_register 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set master [[$iterm getInst] getMaster]
    if {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
      set has_register 1
    } elseif {[string match {BUF*} [$master getName]]} {
      foreach output [[$iterm getInst] getITerms] {
        if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
          lappend leaves {*}[ungated_leaf_nets [$output getNet]]
        }
      }
    }
  }
  if {$has_register} {
    lappend leaves $net
  }
  return $leaves
}

foreach entry $::fxc_sram_clock_pins {
  lassign $entry inst_name pin_name net_name
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  lassign [$iterm getAvgXY] - pin_x pin_y
  set best ""
  set best_distance 1e12
  foreach leaf [ungated_leaf_nets [$block findNet $net_name]] {
    set driver [$leaf getFirstOutput]
    if {$driver eq "NULL"} continue
    lassign [$driver getAvgXY] - x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no leaf net of $net_name to take $inst_name/$pin_name"
  }
  $iterm connect $best
  insert_buffer -load_pins [get_pins $inst_name/$pin_name] -buffer_cell BUFx16f_ASAP7_75t_SL \
    -location [list [expr {$pin_x / 1000.0}] [expr {$pin_y / 1000.0}]] \
    -buffer_name fxc_sram_clock_buffer -net_name fxc_sram_clock_net
  puts [format "%s/%s on %s, %.1f um from its driver" $inst_name $pin_name [$best getName] \
    [expr {$best_distance / 1000.0}]]
}
detailed_placement
estimate_parasitics -placement

# PORT REGISTER WINDOW
source $::env(FXC_ROOT)/flow/fxc/clock_window.tcl

# CLOCK CONNECTIVITY
# Every clock pin of a register, gate or SRAM must be reached from a clock port through the tree.
set reached {}
proc fxc_trace_clock {net} {
  upvar reached reached
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    dict set reached [$iterm getInst] 1
    if {![string match {BUF*} [[[$iterm getInst] getMaster] getName]]
        && ![string match {ICG*} [[[$iterm getInst] getMaster] getName]]} continue
    foreach output [[$iterm getInst] getITerms] {
      if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
        fxc_trace_clock [$output getNet]
      }
    }
  }
}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    fxc_trace_clock [[$block findBTerm [get_full_name $source]] getNet]
  }
}
set unclocked {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {!([$master isSequential] || [$master isBlock])} continue
  if {![dict exists $reached $inst]} {
    lappend unclocked [$inst getName]
  }
}
if {[llength $unclocked]} {
  error "[llength $unclocked] registers or SRAMs have no clock after the tree: [lrange $unclocked 0 9]"
}
puts "Every register, clock gate and SRAM is on a clock tree."

# CONSTRAINTS ON THE BUILT TREE
# The port budgets are given against the mean clock arrival, which only exists now.
set ::clock_tree_built 1
source $::env(FXC_TREE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# TIMING REPAIR
# Scan shift paths between neighbouring subtrees need about 15,000 hold buffers, more than the
# stock cap of 20% of the instances, so the cap is raised. The hold margin is set here and not in
# the configuration, where the floorplan's repair would read it too.
set ::env(HOLD_SLACK_MARGIN) $::env(FXC_HOLD_MARGIN)
repair_timing_helper -max_buffer_percent 40
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# RESULTS
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_checks -path_delay max -scenes slow -format full_clock_expanded -fields {fanout cap slew} -digits 1
report_checks -path_delay min -scenes fast -format full_clock_expanded -fields {fanout cap slew} -digits 1
fxc_clock_window_report after_repair

