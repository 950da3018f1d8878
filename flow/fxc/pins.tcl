set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]

# Track origin and pitch of a layer in the direction across its wires.
proc track_grid {layer_name} {
  set block [ord::get_db_block]
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set dbu [$block getDbUnitsPerMicron]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    lassign [$grid getGridPatternY 0] origin count step
  } else {
    lassign [$grid getGridPatternX 0] origin count step
  }
  return [list [expr {$origin / double($dbu)}] [expr {$step / double($dbu)}]]
}

# Next track at or above position that stays clear of the supply straps of the layer. pdngen
# puts the centre of the first strap at the offset from the core edge.
proc free_track {layer_name position straps grid_start} {
  lassign [track_grid $layer_name] origin step
  lassign $straps width spacing pitch offset
  set clearance 0.1
  set track [expr {$origin + ceil(($position - $origin) / $step - 1e-6) * $step}]
  while 1 {
    set phase [expr {fmod($track - $grid_start - $offset + $width / 2.0, $pitch)}]
    if {$phase < 0} { set phase [expr {$phase + $pitch}] }
    set band [expr {2 * $width + $spacing}]
    if {$phase > $band + $clearance && $phase < $pitch - $clearance} { return $track }
    set track [expr {$track + $step}]
  }
}

proc bus_bits {base width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} { lappend bits "$base\[$bit\]" }
  return $bits
}

# STREAM, WEST AND EAST ON M4
# Abutted copies connect straight across, so every output sits at the height of its input.
set stream_in [concat stream_in_valid [bus_bits stream_in_head 16] [bus_bits stream_in_data 128]]
set stream_out [concat stream_out_valid [bus_bits stream_out_head 16] [bus_bits stream_out_data 128]]
lassign [track_grid M4] origin step
set y [expr {$origin + round(($core_y0 + $::env(FXC_STREAM_PIN_START) - $origin) / $step) * $step}]
foreach west $stream_in east $stream_out {
  place_pin -pin_name $west -layer M4 -location [list 0 $y] -force_to_die_boundary
  place_pin -pin_name $east -layer M4 -location [list $die_width $y] -force_to_die_boundary
  set y [expr {$y + 4 * $step}]
}

# RESULT CHAIN, WEST AND EAST ON M6
set chain_west [concat chain_in_valid [bus_bits chain_in_tag 16] [bus_bits chain_in_data 64] chain_in_ready]
set chain_east [concat chain_out_valid [bus_bits chain_out_tag 16] [bus_bits chain_out_data 64] chain_out_ready]
lassign [track_grid M6] origin step
set y [expr {$core_y0 + $::env(FXC_CHAIN_PIN_START)}]
foreach west $chain_west east $chain_east {
  set y [free_track M6 $y $::env(FXC_M6_STRAPS) $core_y0]
  place_pin -pin_name $west -layer M6 -location [list 0 $y] -force_to_die_boundary
  place_pin -pin_name $east -layer M6 -location [list $die_width $y] -force_to_die_boundary
  set y [expr {$y + 3 * $step}]
}

# NORTH EDGE ON M5
set north [concat apb_clk apb_rst_n core_rst_n scan_en scan_mode [bus_bits scan_in 9] [bus_bits scan_out 9] \
  apb_psel apb_penable apb_pwrite [bus_bits apb_paddr 12] [bus_bits apb_pwdata 32] \
  [bus_bits apb_prdata 32] apb_pready apb_pslverr]
lassign [track_grid M5] origin step
set x [expr {$core_x0 + $::env(FXC_NORTH_PIN_START)}]
foreach name $north {
  set x [free_track M5 $x $::env(FXC_M5_STRAPS) $core_x0]
  place_pin -pin_name $name -layer M5 -location [list $x $die_height] -force_to_die_boundary
  set x [expr {$x + 10 * $step}]
}

# CLOCK
# core_clk enters at the south-west corner, where the row's clock feed arrives.
set x [free_track M5 [expr {$core_x0 + 1.0}] $::env(FXC_M5_STRAPS) $core_x0]
place_pin -pin_name core_clk -layer M5 -location [list $x 0] -force_to_die_boundary
