# REPAIR MARGINS
# Routing and sign-off's extraction take setup, slew and port hold from what the global routes
# promise, so the stage's repair aims past the limits (the values and their reasons are in the
# configuration).
set ::env(HOLD_SLACK_MARGIN) $::env(FXC_HOLD_MARGIN)
set ::env(SETUP_SLACK_MARGIN) $::env(FXC_SETUP_MARGIN)
set ::env(SLEW_MARGIN) $::env(FXC_SLEW_MARGIN)
set ::env(CAP_MARGIN) $::env(FXC_CAP_MARGIN)

# LAYER ADJUSTMENT
# The first detailed route spent most of its time on end-of-line and spacing faults on M2 and M3,
# which the global router had filled to 34.5% and 25.9% while M5 held 5.2% and M7 0.07%. The
# global router is given less of the lower layers so that it lifts wires onto the upper ones. The
# values are set here, not in the floorplan, so that the placer keeps the platform's adjustment.
foreach {layer adjustment} $::env(FXC_GRT_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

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
