lassign $::env(FXC_PORT_INSERTION) ::fxc_port_low ::fxc_port_high
set ::fxc_max_insertion $::env(FXC_MAX_INSERTION)
set ::fxc_max_skew $::env(FXC_MAX_SKEW)

# PORT REGISTERS
# A port register has its D, Q or QN on a stream or chain port, directly or through buffers and
# inverters. SDFH has only QN, so an output register reaches its port through an inverter.
proc fxc_port_registers {} {
  set block [ord::get_db_block]
  set registers {}
  foreach bterm [$block getBTerms] {
    if {![string match {stream_*} [$bterm getName]] && ![string match {chain_*} [$bterm getName]]} continue
    set nets [list [$bterm getNet]]
    for {set index 0} {$index < [llength $nets]} {incr index} {
      foreach iterm [[lindex $nets $index] getITerms] {
        if {![regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} continue
        foreach other [[$iterm getInst] getITerms] {
          if {[$other getSigType] eq "SIGNAL" && [$other getNet] ne "NULL" && [$other getNet] ni $nets} {
            lappend nets [$other getNet]
          }
        }
      }
    }
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {![$master isSequential] || [string match ICG* [$master getName]]} continue
        if {[[$iterm getMTerm] getName] in {D Q QN}} {
          dict set registers [$inst getName] 1
        }
      }
    }
  }
  return [dict keys $registers]
}

# INSERTION
# {register {clock picoseconds pin}}: the latest rising arrival at each flop's clock pin, which is
# the slow corner's, counted from the block's clock pin. The outside driver's delay depends on
# the chip's clock feed and is not part of the block's insertion. OpenSTA puts it on the net
# behind the port, so it is taken off as the earliest arrival at a cell on that net.
proc fxc_insertion {} {
  sta::worst_slack_cmd max
  set pin_arrival {}
  foreach clock [all_clocks] {
    set source [lindex [get_property $clock sources] 0]
    set earliest ""
    foreach iterm [[[[ord::get_db_block] findBTerm [get_full_name $source]] getNet] getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set path [sta::vertex_worst_arrival_path_rf [lindex [[get_pins [$iterm getName]] vertices] 0] rise max]
      if {$path eq "NULL"} continue
      if {$earliest eq "" || [$path arrival] < $earliest} { set earliest [$path arrival] }
    }
    dict set pin_arrival [get_name $clock] [expr {$earliest eq "" ? 0.0 : $earliest}]
  }
  set found {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock]} continue
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    set clocks [get_property $pin clocks]
    if {$path eq "NULL" || [llength $clocks] != 1} {
      dict set found [$inst getName] [list "" "" $pin]
      continue
    }
    set time [expr {([$path arrival] - [dict get $pin_arrival [get_name $clocks]]) * 1e12}]
    dict set found [$inst getName] [list [get_name $clocks] $time $pin]
  }
  return $found
}

# Prints the window and returns the number of port registers early of it and of unclocked flops.
# Late port registers and misses of the insertion cap and skew are counted in ::fxc_cap_misses.
proc fxc_clock_window_report {label} {
  set insertion [fxc_insertion]
  set misses 0
  set ::fxc_cap_misses 0
  puts "Clock window, $label (flops at most $::fxc_max_insertion ps, skew at most $::fxc_max_skew ps,\
    port registers $::fxc_port_low to $::fxc_port_high ps)"
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set times {}
    dict for {register entry} $insertion {
      lassign $entry register_clock time
      if {$register_clock eq $name} { lappend times $time }
    }
    if {![llength $times]} continue
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    puts [format "  %-9s %6d flops  insertion %6.1f to %6.1f ps  skew %5.1f ps" $name [llength $times] \
      $low $high [expr {$high - $low}]]
    if {$high > $::fxc_max_insertion || $high - $low > $::fxc_max_skew} { incr ::fxc_cap_misses }
  }
  set times {}
  set outside 0
  set early 0
  foreach register $::fxc_port_registers {
    set time [lindex [dict get $insertion $register] 1]
    if {$time eq ""} {
      incr outside
      continue
    }
    lappend times $time
    if {$time < $::fxc_port_low || $time > $::fxc_port_high} { incr outside }
    if {$time < $::fxc_port_low} { incr early }
    if {$time > $::fxc_port_high} { incr ::fxc_cap_misses }
  }
  puts [format "  port      %6d flops  insertion %6.1f to %6.1f ps  outside %d" [llength $::fxc_port_registers] \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $outside]
  set unclocked 0
  dict for {register entry} $insertion {
    if {[lindex $entry 0] eq ""} { incr unclocked }
  }
  if {$unclocked} {
    puts "  $unclocked flops have no clock"
  }
  return [expr {$misses + $early + $unclocked}]
}

set ::fxc_port_registers [fxc_port_registers]
if {![llength $::fxc_port_registers]} {
  error "no register found on a stream or chain port"
}
fxc_clock_window_report as_built

# CORRECTION
# Port registers early of the window are moved, a leaf net at a time, behind a new buffer on that
# net. A round adds one buffer level, and the rounds stop once every port register is in. After
# global routing the window is only measured, with no rounds.
if {![info exists ::fxc_window_rounds]} {
  set ::fxc_window_rounds 4
}
set added 0
for {set round 1} {$round <= $::fxc_window_rounds} {incr round} {
  set insertion [fxc_insertion]
  set early {}
  foreach register $::fxc_port_registers {
    set time [lindex [dict get $insertion $register] 1]
    if {$time ne "" && $time < $::fxc_port_low} {
      set pin [lindex [dict get $insertion $register] 2]
      dict lappend early [$pin net] $pin
    }
  }
  if {![dict size $early]} break
  dict for {net pins} $early {
    insert_buffer -net $net -load_pins $pins -buffer_cell BUFx4_ASAP7_75t_L \
      -buffer_name fxc_window_buffer_$added -net_name fxc_window_net_$added
    incr added
  }
  estimate_parasitics -placement
}
puts "Window buffers added: $added"

# Window buffers can only delay a port register, so one still early stops the flow here. A tree
# over the cap or the skew limit goes on to routing, where the routed database's own insertion
# check fails it.
if {[fxc_clock_window_report "with $added window buffers"]} {
  error "port registers stay early of the window"
}
if {$::fxc_cap_misses} {
  puts "WARNING: the clock tree misses the insertion cap, the skew limit or the port window's upper end ($::fxc_cap_misses items)"
}
