set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} { lappend found [$inst getName] }
  }
  return [lsort -dictionary $found]
}

# The SRAM pins sit on M4 tracks when the macro origin is a multiple of the M4 pitch.
proc on_m4_pitch {y rounding} {
  set layer [[[ord::get_db] getTech] findLayer M4]
  set pitch [expr {[$layer getPitch] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
  set nudge [expr {$rounding eq "floor" ? 1e-6 : -1e-6}]
  return [expr {[tcl::mathfunc::$rounding [expr {$y / $pitch + $nudge}]] * $pitch}]
}

# ACCUMULATOR BANKS
# Three mirrored pairs flush with the north edge, pair 2 at the east edge. The left bank of a pair
# is flipped so that both pin edges face the channel between them.
set banks [instances_of fakeram_256x128]
if {[llength $banks] != 6} { error "expected 6 fakeram_256x128 banks, found [llength $banks]" }
set bank_master [[$block findInst [lindex $banks 0]] getMaster]
set bank_width [expr {[$bank_master getWidth] / double($dbu)}]
set bank_height [expr {[$bank_master getHeight] / double($dbu)}]
set channel $::env(FXC_BANK_CHANNEL)
set pair_width [expr {2 * $bank_width + $channel}]
set bank_y [on_m4_pitch [expr {$core_y1 - $bank_height}] floor]
for {set pair 0} {$pair < 3} {incr pair} {
  set pair_x [expr {$core_x1 - (3 - $pair) * $pair_width}]
  set left [lindex $banks [expr {2 * $pair}]]
  set right [lindex $banks [expr {2 * $pair + 1}]]
  place_macro -macro_name $left -location [list $pair_x $bank_y] -orientation MY
  place_macro -macro_name $right -location [list [expr {$pair_x + $bank_width + $channel}] $bank_y] -orientation R0
}

# STAGING REGISTER FILES
# A mirrored pair on the south edge west of centre, near ingest, with the staging ports between them.
set staging [instances_of fakeregfile_64x64]
if {[llength $staging] != 2} { error "expected 2 fakeregfile_64x64, found [llength $staging]" }
set staging_width [expr {[[[$block findInst [lindex $staging 0]] getMaster] getWidth] / double($dbu)}]
set staging_x [expr {$core_x0 + $::env(FXC_STAGING_X)}]
set staging_y [on_m4_pitch $core_y0 ceil]
place_macro -macro_name [lindex $staging 0] -location [list $staging_x $staging_y] -orientation MY
place_macro -macro_name [lindex $staging 1] \
  -location [list [expr {$staging_x + $staging_width + $::env(FXC_STAGING_CHANNEL)}] $staging_y] -orientation R0

foreach name [concat $banks $staging] {
  [$block findInst $name] setPlacementStatus FIRM
}
