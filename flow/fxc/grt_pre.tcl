set ::env(HOLD_SLACK_MARGIN) $::env(FXC_HOLD_MARGIN)

# TIMING REPAIR
# The stage's repair is replaced so that hold is repaired after setup, with the HB delay cells
# freed, and stops after FXC_HOLD_ITERATIONS rounds. An earlier run spent 1,200 rounds on one
# endpoint that did not move.
if {![llength [info procs fxc_stock_repair_timing_helper]]} {
  rename repair_timing_helper fxc_stock_repair_timing_helper
  proc repair_timing_helper {args} {
    fxc_stock_repair_timing_helper -setup {*}$args
    unset_dont_use [get_lib_cells {HB*_ASAP7_75t_L}]
    fxc_stock_repair_timing_helper -hold -max_iterations $::env(FXC_HOLD_ITERATIONS) \
      -max_buffer_percent 40 {*}$args
    set_dont_use [get_lib_cells {HB*_ASAP7_75t_L}]
  }
}
