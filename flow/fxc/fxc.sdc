# The flow reads the functional constraints and fails on any name that matches nothing.
utl::teeStringBegin
foreach file {fxc_func.sdc fxc_clocks.sdc fxc_ports.sdc} {
  source $::env(FXC_ROOT)/constraints/$file
}
set sdc_messages [utl::teeStringEnd]
set unmatched [regexp -all -inline -line {^\[WARNING STA-\d+\].*(?:not found|no valid objects).*$} $sdc_messages]
if {[llength $unmatched]} {
  error "constraints name objects that do not exist:\n[join $unmatched \n]"
}

# Shift paths are repaired in the same pass, so the flow leaves the scan enable free. scan_mode
# stays at 0: sign-off holds it constant in both modes, and left free it let core_rst_n reach every
# synchronous reset through the synchronizer's scan bypass, a path that setup repair then chased
# on global routes without end.
unset_case_analysis [get_ports scan_en]

# Before the tree, scan_mode is left free as well. buffer_ports and repair_design leave a constant
# input unbuffered, and round 7 reached routing with 165 clock-gate and bypass pins on the bare
# port, 3.2 ns of slew at each.
if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
  unset_case_analysis [get_ports scan_mode]
}

# PORT HOLD MARGIN
# The minimum port delays are set again FXC_PORT_HOLD_MARGIN tighter, so that hold repair leaves the
# port paths room for what routing takes. Sign-off reads the committed values.
set margin $::env(FXC_PORT_HOLD_MARGIN)
set_input_delay {*}$core_clock -min [expr {-$margin}] [concat $abutted_inputs $core_scan_inputs]
set_input_delay {*}$apb_clock -min [expr {-$margin}] [concat $apb_inputs [get_ports {scan_in[8]}]]
set_output_delay {*}$core_clock -min [expr {-60 - $margin}] $abutted_outputs
set_output_delay {*}$core_clock -min [expr {-$margin}] $core_scan_outputs
set_output_delay {*}$apb_clock -min [expr {-$margin}] [concat $apb_outputs [get_ports {scan_out[8]}]]
