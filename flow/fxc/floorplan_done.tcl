# UNPLACED CELLS
# repair_tie_fanout places tie cells next to SRAM pins that have no place yet, off the rows.
# Standard cells wait for global placement instead, so the supply check sees only legal cells.
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock] && ![$inst isFixed]} { $inst setPlacementStatus NONE }
}

source $::env(FXC_ROOT)/flow/fxc/scan_insert.tcl
