set block [ord::get_db_block]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
sta::worst_slack_cmd max

proc fxc_arrival {pin} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL"} { return "" }
  return [expr {[$path arrival] * 1e12}]
}

# BRANCH BALANCE
# The tree builder evens out its branches with delay buffers and counts each at about 20 ps. Where
# one drives a shared branch point over a long wire it adds up to 30 ps, so the FFT's Z-store
# gates, behind three of them, ended 35 ps after the tree's median, and the FFT's output gate,
# behind none, 30 ps before it. A delay buffer is taken out when its flops are on average late of
# the median by more than half its delay and none of them would then come before the earliest
# flop. An early gated branch gets one buffer more at its gate.
proc fxc_tree_flops {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      set output [[$inst findITerm Y] getNet]
    } elseif {[string match ICG* $master]} {
      if {[[$iterm getMTerm] getName] ne "CLK"} continue
      set output [[$inst findITerm GCLK] getNet]
    } else {
      if {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} { lappend pins [$iterm getName] }
      continue
    }
    if {$output ne "NULL"} { lappend pins {*}[fxc_tree_flops $output] }
  }
  return $pins
}

proc fxc_tree_arrivals {net} {
  set times {}
  foreach pin [fxc_tree_flops $net] {
    dict set times $pin [fxc_arrival [get_pins $pin]]
  }
  return $times
}

proc fxc_buffer_delay {name} {
  return [expr {[fxc_arrival [get_pins $name/Y]] - [fxc_arrival [get_pins $name/A]]}]
}

# A buffer beside a clock pin, between the pin and the tree net that it took before.
proc fxc_clock_buffer {iterm tree_net buffer_name net_name x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL] $buffer_name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block $net_name]
  $net setSigType CLOCK
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  [$buffer findITerm A] connect $tree_net
  [$buffer findITerm Y] connect $net
  $iterm connect $net
}

# Only the window script's procedures are read here. Its body runs once the SRAM pins are joined.
set file [open $::env(FXC_ROOT)/flow/fxc/clock_window.tcl]
set command ""
foreach line [split [read $file] \n] {
  append command $line \n
  if {![info complete $command]} continue
  if {[regexp {^\s*proc\s} $command]} { eval $command }
  set command ""
}
close $file
set port_registers {}
foreach name [fxc_port_registers] { dict set port_registers $name 1 }

set delay_buffers {}
foreach inst [$block getInsts] {
  if {[string match delaybuf_* [$inst getName]]} { lappend delay_buffers [$inst getName] }
}
set removed_total 0
set added 0
foreach clock [all_clocks] {
  set root [[$block findBTerm [get_full_name [lindex [get_property $clock sources] 0]]] getNet]

  # Late branches
  for {set round 1} {$round <= 6} {incr round} {
    set times [fxc_tree_arrivals $root]
    set sorted [lsort -real [dict values $times]]
    set earliest [lindex $sorted 0]
    set median [lindex $sorted [expr {[llength $sorted] / 2}]]
    puts [format "Branch balance, %s round %d: flops %.1f to %.1f ps, median %.1f ps" [get_name $clock] \
      $round $earliest [lindex $sorted end] $median]

    set candidates {}
    foreach name $delay_buffers {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} continue
      set cone [fxc_tree_flops [[$inst findITerm Y] getNet]]
      if {![llength $cone] || ![dict exists $times [lindex $cone 0]]} continue
      set delay [fxc_buffer_delay $name]
      set cone_times [lmap pin $cone { dict get $times $pin }]
      set mean [expr {[tcl::mathop::+ {*}$cone_times] / [llength $cone_times]}]
      if {$mean - $median > $delay / 2 && [tcl::mathfunc::min {*}$cone_times] - $delay >= $earliest} {
        lappend candidates [list $name [llength $cone] $cone]
      }
    }

    # Smallest branches first, and one buffer per branch in a round
    set claimed {}
    set removed 0
    foreach candidate [lsort -integer -index 1 $candidates] {
      lassign $candidate name size cone
      if {[dict exists $claimed [lindex $cone 0]]} continue
      foreach pin $cone { dict set claimed $pin 1 }
      set inst [$block findInst $name]
      set input [[$inst findITerm A] getNet]
      set output [[$inst findITerm Y] getNet]
      foreach iterm [$output getITerms] {
        if {[$iterm getInst] eq $inst} continue
        $iterm disconnect
        $iterm connect $input
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      puts "  $name taken out"
      incr removed
    }
    if {!$removed} break
    incr removed_total $removed
    estimate_parasitics -placement
    sta::worst_slack_cmd max
  }

  # Early gated branches
  # Branches with port registers stay early, because the input ports' hold counts from the mean
  # arrival, and a later port register only needs more hold buffers.
  set times [fxc_tree_arrivals $root]
  set sorted [lsort -real [dict values $times]]
  set latest [lindex $sorted end]
  set median [lindex $sorted [expr {[llength $sorted] / 2}]]
  set buffer_delays [lsort -real [lmap name $delay_buffers {
    if {[$block findInst $name] eq "NULL"} continue
    fxc_buffer_delay $name
  }]]
  set delay [expr {[llength $buffer_delays] ? [lindex $buffer_delays [expr {[llength $buffer_delays] / 2}]] : 20.0}]
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set cone [fxc_tree_flops [[$inst findITerm GCLK] getNet]]
    if {![llength $cone] || ![dict exists $times [lindex $cone 0]]} continue
    set cone_times [lmap pin $cone { dict get $times $pin }]
    set mean [expr {[tcl::mathop::+ {*}$cone_times] / [llength $cone_times]}]
    if {$median - $mean <= $delay / 2 || [tcl::mathfunc::max {*}$cone_times] + $delay > $latest} continue
    set port 0
    foreach pin $cone {
      if {[dict exists $port_registers [string range $pin 0 [string last / $pin]-1]]} { set port 1 }
    }
    if {$port} continue

    set clock_pin [$inst findITerm CLK]
    fxc_clock_buffer $clock_pin [$clock_pin getNet] fxc_gate_delay_buffer_$added fxc_gate_delay_net_$added \
      {*}[$inst getLocation]
    puts [format "  %s delayed, flops %.1f ps on average" [$inst getName] $mean]
    incr added
  }
  estimate_parasitics -placement
  sta::worst_slack_cmd max
}
puts "Delay buffers taken out: $removed_total, added at gates: $added"

# REGISTERS ON TRUNK NETS
# A register on a net that also drives clock buffers or gates sees the trunk's slew. In round 8,
# taking out a delay buffer left u_chain.west_write on a first-level net, at 115 ps of clock slew
# at TT against 60 ps. Each such register gets a buffer of its own beside its clock pin.
set trunk_registers 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set branches 0
  set registers {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set master [[$iterm getInst] getMaster]
    if {[regexp {^(BUF|ICG)} [$master getName]]} {
      incr branches
    } elseif {[$master isSequential]} {
      lappend registers $iterm
    }
  }
  if {!$branches} continue
  foreach iterm $registers {
    fxc_clock_buffer $iterm $net fxc_trunk_register_buffer_$trunk_registers \
      fxc_trunk_register_net_$trunk_registers {*}[[$iterm getInst] getLocation]
    puts "  [[$iterm getInst] getName] taken off [$net getName]"
    incr trunk_registers
  }
}
puts "Registers taken off trunk nets: $trunk_registers"

# SRAM CLOCK PINS
# Every SRAM input needs 50 ps of hold, so each SRAM is clocked about FXC_SRAM_CLOCK_LEAD ahead of
# the registers around it. Its clock pin joins the ungated register tree at the net whose arrival
# is nearest that target, behind a buffer of its own beside the pin. Clocked with the registers,
# the SRAM inputs failed hold at FF by up to 148 ps, while those paths have over 300 ps of setup
# slack to give.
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
  fxc_clock_buffer $iterm $best fxc_sram_clock_buffer_$name fxc_sram_clock_net_$name $pin_x $pin_y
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
set ::env(SETUP_SLACK_MARGIN) $::env(FXC_SETUP_MARGIN)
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

