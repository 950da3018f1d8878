read_db $::env(FXC_VIEWS_ODB)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# EDGE AND POSITION OF EACH SIGNAL PORT
# West and east run south to north, north and south west to east.
set rows {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set bpins [$bterm getBPins]
  if {[llength $bpins] != 1} {
    error "[$bterm getName] has [llength $bpins] pins"
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[$box xMin] <= [$die xMin]} {
    set edge W
    set rank 0
    set along $y
  } elseif {[$box yMax] >= [$die yMax]} {
    set edge N
    set rank 1
    set along $x
  } elseif {[$box xMax] >= [$die xMax]} {
    set edge E
    set rank 2
    set along $y
  } elseif {[$box yMin] <= [$die yMin]} {
    set edge S
    set rank 3
    set along $x
  } else {
    error "[$bterm getName] is not on the die edge"
  }
  lappend rows [list $rank $along $edge [$bterm getName] [string tolower [$bterm getIoType]] \
    [[$box getTechLayer] getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

set output [open $::env(FXC_VIEWS_OUTPUT) w]
puts $output [format "%-4s %-22s %-6s %-5s %9s %9s" edge port dir layer x_um y_um]
foreach row [lsort -integer -index 1 $rows] {
  lappend by_rank([lindex $row 0]) $row
}
foreach rank {0 1 2 3} {
  if {![info exists by_rank($rank)]} continue
  foreach row $by_rank($rank) {
    lassign $row - - edge name direction layer x y
    puts $output [format "%-4s %-22s %-6s %-5s %9.3f %9.3f" $edge $name $direction $layer $x $y]
  }
}
close $output
puts "[llength $rows] ports written to $::env(FXC_VIEWS_OUTPUT)"
