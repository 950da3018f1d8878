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

# PORT BUFFERS
# Each port's buffer is moved onto its pin. The block's timing model leaves out the wire between
# an output buffer and its pin, which was up to 80 ps where the placer had pulled the buffer in.
set core [$block getCoreArea]
set moved_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getName] in {core_clk apb_clk} || [$net getSigType] in {POWER GROUND}} continue
  set pin [$bterm getBBox]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {![string match BUF* [$master getName]]} continue
    set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $inst setLocation $x $y
    incr moved_buffers
  }
}
puts "Port buffers moved to their pins: $moved_buffers"

# The moved gates and buffers overlap their neighbours until they are legalized here.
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

