# LOCKUP LATCHES
# The latches stood fixed under their scan_out pins through global placement. They are freed
# here so that detailed placement can legalize them.
set released 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match scan_lockup_* [$inst getName]]} {
    $inst setPlacementStatus PLACED
    incr released
  }
}
if {$released != 9} {
  error "found $released lockup latches, not 9"
}
