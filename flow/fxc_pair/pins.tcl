set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set master [[ord::get_db] findMaster fxc]
set copy_width [expr {[$master getWidth] / double($dbu)}]
lassign $::env(FXC_WEST_ORIGIN) west_x origin_y
set east_x [expr {$west_x + $copy_width}]

# Layer and centre of a pin of the fxc abstract, in the copy's own coordinates.
proc copy_pin {name} {
  set mterm [[[ord::get_db] findMaster fxc] findMTerm $name]
  if {$mterm eq "NULL"} { error "fxc has no pin $name" }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL"} continue
      return [list [$layer getName] [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] \
        [expr {[$box getDX] / double($dbu)}] [expr {[$box getDY] / double($dbu)}]]
    }
  }
  error "fxc pin $name has no shape"
}

# Every port lies straight out from the copy pin that it feeds, on that pin's layer, so that its
# buffer sits in the margin between them.
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  if {[$bterm getSigType] ne "SIGNAL" || $port eq "core_clk"} continue
  if {[regexp {^apb_(west|east)_(.*)$} $port -> side rest]} {
    set pin apb_$rest
  } elseif {[regexp {^(stream_out|chain_out|scan_out)} $port]} {
    set side east
    set pin $port
  } else {
    set side west
    set pin $port
  }
  lassign [copy_pin $pin] layer x y width height
  set x [expr {$x + ($side eq "west" ? $west_x : $east_x)}]
  set y [expr {$y + $origin_y}]
  if {$y > $origin_y + [[[ord::get_db] findMaster fxc] getHeight] / double($dbu) - 1} {
    set y $die_height
  } elseif {$x < $west_x + 1} {
    set x 0
  } elseif {$x > $east_x + $copy_width - 1} {
    set x $die_width
  } else {
    error "copy pin $pin of $port is on no outer edge"
  }
  place_pin -pin_name $port -layer $layer -location [list $x $y] -pin_size [list $width $height] \
    -force_to_die_boundary
}

# CLOCK
# core_clk enters on the south edge midway between the copies' clock pins, so that both branches
# of the tree are alike.
lassign [copy_pin core_clk] layer x - width height
set x [expr {$west_x + $x + $copy_width / 2.0}]
place_pin -pin_name core_clk -layer $layer -location [list $x 0] -pin_size [list $width $height] \
  -force_to_die_boundary
