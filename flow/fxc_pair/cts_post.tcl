# CONSTRAINTS ON THE BUILT TREE
# The port budgets are given against the mean clock arrival, which only exists now.
set ::clock_tree_built 1
source $::env(FXC_PAIR_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# SEAM NETS
# The copies' abutted pins meet with no room between them, so repair must not buffer those nets.
set seam 0
foreach net [[ord::get_db_block] getNets] {
  set iterms [$net getITerms]
  if {[llength [$net getBTerms]] || [llength $iterms] != 2} continue
  set copies [lsort [lmap iterm $iterms {[$iterm getInst] getName}]]
  if {$copies eq {u_east u_west}} {
    $net setDoNotTouch 1
    incr seam
  }
}
puts "Seam nets held: $seam"

# TIMING REPAIR
# The copies capture their inputs a whole internal clock tree after their clock pin, while the
# port budgets start at the top's clock port, so every input path needs about 200 ps of hold
# buffers at FF. 3,700 BUFx2 left 147 ps, so hold repair stays off (FXC_PAIR_REPAIR_HOLD = 0) until
# the constraints count the copies' own insertion. The repair would otherwise stop with RSZ-0060.
repair_timing_helper -setup -sequence "sizeup,swap,vt_swap"
if {$::env(FXC_PAIR_REPAIR_HOLD)} {
  repair_timing_helper -hold -max_buffer_percent 100
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# COPIES' CLOCK ARRIVAL
source $::env(FXC_ROOT)/flow/fxc_pair/clock_pins.tcl
fxc_pair_clock_difference
