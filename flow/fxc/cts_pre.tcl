# The platform estimates clock wires at 51 ohm/um. The tree is estimated on M5 instead, at 19.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]

# CLOCK GATES
# The placer leaves a gate where its enable logic pulls it, up to 120 um from the registers it
# clocks. Each gate is moved to the centre of its registers, so that its subtree starts there.
set moved 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
    incr count
  }
  if {!$count} continue
  set x [expr {$sum_x / $count}]
  set y [expr {$sum_y / $count}]
  lassign [$inst getLocation] old_x old_y
  if {abs($x - $old_x) + abs($y - $old_y) > 5000} {
    $inst setLocation $x $y
    incr moved
  }
}
puts "Clock gates moved to their registers: $moved"

# The moved gates overlap their neighbours until they are legalized here.
detailed_placement

# SRAM CLOCK PINS
# The tree builder would put the SRAMs on a macro tree of their own, clocked well before the
# registers. Their clock pins are cut here and joined to the register tree after it is built.
set clock_nets {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_nets [[$block findBTerm [get_full_name $source]] getNet]
  }
}
set ::fxc_sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set cut 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || $net ni $clock_nets} continue
    lappend ::fxc_sram_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
    $iterm disconnect
    incr cut
  }
  if {!$cut} {
    error "[$inst getName] has no clock pin on a clock port"
  }
}
puts "SRAM clock pins cut from the tree: [llength $::fxc_sram_clock_pins]"

