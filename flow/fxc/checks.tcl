proc fail_with {stage failures} {
  if {![llength $failures]} return
  foreach failure [lrange $failures 0 49] { puts "ERROR: $failure" }
  if {[llength $failures] > 50} { puts "ERROR: ... [expr {[llength $failures] - 50}] more" }
  error "$stage check failed with [llength $failures] problems"
}

# MACROS
# Every macro is fixed inside the core on the manufacturing grid with its pins on M4 tracks, faces
# R0 or MY, and overlaps no other macro.
proc check_macros {} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set grid [$tech getManufacturingGrid]
  set m4_pitch [[$tech findLayer M4] getPitch]
  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
  }
  set failures {}
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isFixed]} { lappend failures "$name is not fixed" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend failures "$name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} { lappend failures "$name is off the manufacturing grid" }
    if {[$box yMin] % $m4_pitch} { lappend failures "$name has its pins off the M4 tracks" }
    if {[$inst getOrient] ni {R0 MY}} { lappend failures "$name faces [$inst getOrient]" }
    foreach other $macros {
      if {$other eq $inst || [string compare [$other getName] $name] < 0} continue
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend failures "$name overlaps [$other getName]"
      }
    }
  }
  if {![llength $macros]} { lappend failures "no macros found" }
  fail_with macro $failures
  puts "Macro check: [llength $macros] macros legal"
}

# SUPPLIES
# Every supply pin is on a net of its own kind, and each supply net is one connected grid.
proc check_supplies {} {
  set block [ord::get_db_block]
  set failures {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set kind [[$iterm getMTerm] getSigType]
      if {$kind ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        lappend failures "[$inst getName]/[[$iterm getMTerm] getName] is not connected"
      } elseif {[$net getSigType] ne $kind} {
        lappend failures "[$inst getName]/[[$iterm getMTerm] getName] is on [$net getName]"
      }
    }
  }
  foreach net_name {VDD VSS} {
    if {[$block findNet $net_name] eq "NULL"} {
      lappend failures "supply net $net_name does not exist"
    } elseif {[catch {check_power_grid -net $net_name} message]} {
      lappend failures "$net_name grid: $message"
    }
  }
  fail_with supply $failures
  puts "Supply check: every supply pin reaches VDD or VSS"
}

# CONSTRAINTS
# check_setup must report nothing: no unconstrained endpoint, unclocked register, loop or
# missing port delay.
proc check_constrained {} {
  utl::redirectStringBegin
  check_setup -verbose
  set report [string trim [utl::redirectStringEnd]]
  if {$report ne ""} {
    puts $report
    fail_with constraint [split $report \n]
  }
  puts "Constraint check: check_setup is clean"
}
