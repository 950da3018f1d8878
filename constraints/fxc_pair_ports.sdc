# TIED READ DATA
# Each copy ties these read-data bits to 0, and its timing view has no arc to them.
set_case_analysis 0 [get_pins {u_west/apb_prdata[17] u_west/apb_prdata[18] u_west/apb_prdata[21] u_west/apb_prdata[23] u_west/apb_prdata[24] u_west/apb_prdata[27] u_west/apb_prdata[28] u_west/apb_prdata[29] u_west/apb_prdata[31] u_east/apb_prdata[17] u_east/apb_prdata[18] u_east/apb_prdata[21] u_east/apb_prdata[23] u_east/apb_prdata[24] u_east/apb_prdata[27] u_east/apb_prdata[28] u_east/apb_prdata[29] u_east/apb_prdata[31]}]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set abutted_inputs [get_ports {stream_in_* chain_in_valid chain_in_tag* chain_in_data* chain_out_ready}]
set abutted_outputs [get_ports {stream_out_* chain_out_valid chain_out_tag* chain_out_data* chain_in_ready}]
set_load 10 [all_outputs]
set_load $abutted_port_load $abutted_outputs

source /opt/signoff/sdc.tcl

# STREAM AND RESULT CHAIN
# Once the tree is built, each edge's ports count from the clock of the copy behind them, so that
# a timer that sees the copies' registers takes their mean arrival.
set core_clock [at_mean_arrival core_clk]
set west_clock $core_clock
set east_clock $core_clock
if {[llength [get_clocks -quiet core_clk_west]]} {
  set west_clock [at_mean_arrival core_clk_west]
  set east_clock [at_mean_arrival core_clk_east]
}
set west_inputs [get_ports {stream_in_* chain_in_valid chain_in_tag* chain_in_data*}]
set west_outputs [get_ports {chain_in_ready}]
set east_inputs [get_ports {chain_out_ready}]
set east_outputs [get_ports {stream_out_* chain_out_valid chain_out_tag* chain_out_data*}]
foreach {clock inputs outputs} [list $west_clock $west_inputs $west_outputs $east_clock $east_inputs $east_outputs] {
  set_input_delay {*}$clock -max $abutted_port_delay $inputs
  set_input_delay {*}$clock -min 0 $inputs
  set_output_delay {*}$clock -max $abutted_port_delay $outputs
  set_output_delay {*}$clock -min -60 $outputs
}

# APB OF EACH COPY
set apb_clock [at_mean_arrival apb_clk]
set apb_inputs [get_ports {apb_*_psel apb_*_penable apb_*_pwrite apb_*_paddr* apb_*_pwdata*}]
set apb_outputs [get_ports {apb_*_prdata* apb_*_pready apb_*_pslverr}]
set_input_delay {*}$apb_clock -max $apb_port_delay $apb_inputs
set_input_delay {*}$apb_clock -min 0 $apb_inputs
set_output_delay {*}$apb_clock -max $apb_port_delay $apb_outputs
set_output_delay {*}$apb_clock -min 0 $apb_outputs

# SCAN
set core_scan_inputs [get_ports {scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
# The chains enter at u_west and leave at u_east.
set_input_delay {*}$west_clock -max [expr {0.3 * $core_clk_period}] $core_scan_inputs
set_input_delay {*}$west_clock -min 0 $core_scan_inputs
set_output_delay {*}$east_clock -max [expr {0.3 * $core_clk_period}] $core_scan_outputs
set_output_delay {*}$east_clock -min 0 $core_scan_outputs
set_input_delay {*}$apb_clock -max [expr {0.3 * $apb_clk_period}] [get_ports {scan_in[8]}]
set_input_delay {*}$apb_clock -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$apb_clock -max [expr {0.3 * $apb_clk_period}] [get_ports {scan_out[8]}]
set_output_delay {*}$apb_clock -min 0 [get_ports {scan_out[8]}]

# RESETS
# Both copies share each reset net, and each copy synchronizes its release inside.
set_input_delay {*}$core_clock -max [expr {0.3 * $core_clk_period}] [get_ports core_rst_n]
set_input_delay {*}$core_clock -min 0 [get_ports core_rst_n]
set_input_delay {*}$apb_clock -max [expr {0.3 * $apb_clk_period}] [get_ports apb_rst_n]
set_input_delay {*}$apb_clock -min 0 [get_ports apb_rst_n]
# core_rst_n asserts asynchronously and is released by the synchronizer in each copy, so its paths are only bounded.
set_max_delay $core_clk_period -ignore_clock_latency -from [get_ports core_rst_n] -to [get_pins */core_rst_n]
# Hold is not checked from core_rst_n, because the port is asynchronous to core_clk.
set_false_path -hold -from [get_ports core_rst_n]
# apb_rst_n asserts asynchronously and is released by the synchronizer in each copy, so its paths are only bounded.
set_max_delay $apb_clk_period -ignore_clock_latency -from [get_ports apb_rst_n] -to [get_pins */apb_rst_n]
# Hold is not checked from apb_rst_n, because the port is asynchronous to apb_clk.
set_false_path -hold -from [get_ports apb_rst_n]
