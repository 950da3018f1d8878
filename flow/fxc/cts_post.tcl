set block [ord::get_db_block]
set_propagated_clock [all_clocks]

# SRAM CLOCK PINS
# Every SRAM input needs 50 ps of hold, so each SRAM is clocked about FXC_SRAM_CLOCK_LEAD ahead of
# the registers around it. Its clock pin joins the ungated register tree at the net whose arrival
# is nearest that target, behind a buffer of its own beside the pin. Clocked with the registers,
# the SRAM inputs failed hold at FF by up to 148 ps, while those paths have over 300 ps of setup
# slack to give.
estimate_parasitics -placement
sta::worst_slack_cmd max

proc fxc_arrival {pin} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL"} { return "" }
  return [expr {[$path arrival] * 1e12}]
}

proc ungated_tree_nets {net} {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    if {![string match {BUF*} [[[$iterm getInst] getMaster] getName]]} continue
    if {[string match fxc_sram_clock_buffer* [[$iterm getInst] getName]]} continue
    foreach output [[$iterm getInst] getITerms] {
      if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
        lappend nets {*}[ungated_tree_nets [$output getNet]]
      }
    }
  }
  return $nets
}

set register_arrivals {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} continue
  set time [fxc_arrival $pin]
  if {$time ne ""} { lappend register_arrivals $time }
}
set register_arrivals [lsort -real $register_arrivals]
set median [lindex $register_arrivals [expr {[llength $register_arrivals] / 2}]]
set sram_buffer_delay 20
set target [expr {$median - $::env(FXC_SRAM_CLOCK_LEAD) - $sram_buffer_delay}]
puts [format "SRAM clock target %.1f ps at the tree net, registers' median %.1f ps" $target $median]

# Arrivals are read once, before any pin moves. A query on some tree nets stops on the
# estimator's state (EST-0104) right after the tree is built, so those nets are left out.
set candidates {}
set unread 0
foreach net [ungated_tree_nets [[$block findBTerm core_clk] getNet]] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  if {[catch {fxc_arrival [get_pins [$driver getName]]} time]} {
    incr unread
    continue
  }
  if {$time eq ""} continue
  lappend candidates [list $net $time {*}[lrange [$driver getAvgXY] 1 2]]
}
puts "SRAM clock candidates: [llength $candidates] tree nets read, $unread unread"
if {![llength $candidates]} {
  puts "WARNING: no tree arrival could be read, so each SRAM takes the nearest tree net"
  foreach net [ungated_tree_nets [[$block findBTerm core_clk] getNet]] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    lappend candidates [list $net $target {*}[lrange [$driver getAvgXY] 1 2]]
  }
}

foreach entry $::fxc_sram_clock_pins {
  lassign $entry inst_name pin_name net_name
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  lassign [$iterm getAvgXY] - pin_x pin_y
  set best ""
  set best_score 1e12
  foreach candidate $candidates {
    lassign $candidate net time x y
    set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / 1000.0}]
    # A micrometre of wire costs about as much as 0.3 ps of arrival error.
    set score [expr {abs($time - $target) + 0.3 * $distance}]
    if {$score < $best_score} {
      set best $net
      set best_score $score
      set best_time $time
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no net of $net_name to take $inst_name/$pin_name"
  }
  # The buffer is made in the database, since insert_buffer on a net just moved stops on the
  # estimator's state (EST-0104).
  set name [string map {\\ "" [ _ ] _ . _} $inst_name]_$pin_name
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL] fxc_sram_clock_buffer_$name]
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  set buffered [odb::dbNet_create $block fxc_sram_clock_net_$name]
  $buffered setSigType CLOCK
  [$buffer findITerm A] connect $best
  [$buffer findITerm Y] connect $buffered
  $iterm connect $buffered
  puts [format "%s/%s on %s, %.1f ps, %.1f um from its driver" $inst_name $pin_name [$best getName] \
    $best_time $best_distance]
}
global_connect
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
# The hold margin is set here and not in the configuration, where the floorplan's repair would
# read it too.
set ::env(HOLD_SLACK_MARGIN) $::env(FXC_HOLD_MARGIN)
repair_timing_helper -setup

# The platform bars the HB delay cells with every other xp cell. They are freed for hold repair
# alone.
unset_dont_use [get_lib_cells {HB*_ASAP7_75t_L}]
repair_timing_helper -hold -max_buffer_percent 40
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

