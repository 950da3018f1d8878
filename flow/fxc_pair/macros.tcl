set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign $::env(FXC_WEST_ORIGIN) west_x origin_y
set west [$block findInst u_west]
set east [$block findInst u_east]
set copy_width [expr {[[$west getMaster] getWidth] / double($dbu)}]

# Both copies stay R0, and the east copy's west edge lies on the west copy's east edge, so that
# stream_out meets stream_in and chain_out meets chain_in across the seam.
place_macro -macro_name u_west -location [list $west_x $origin_y] -orientation R0
place_macro -macro_name u_east -location [list [expr {$west_x + $copy_width}] $origin_y] -orientation R0
foreach inst [list $west $east] {
  $inst setPlacementStatus FIRM
}

set west_box [$west getBBox]
set east_box [$east getBBox]
if {[$west_box xMax] != [$east_box xMin] || [$west_box yMin] != [$east_box yMin]} {
  error "u_west and u_east do not abut"
}
puts "u_west at [expr {[$west_box xMin] / double($dbu)}] [expr {[$west_box yMin] / double($dbu)}],\
  u_east at [expr {[$east_box xMin] / double($dbu)}] [expr {[$east_box yMin] / double($dbu)}]"
