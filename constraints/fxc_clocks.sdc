# CLOCKS
create_clock -name core_clk -period $core_clk_period [get_ports core_clk]
create_clock -name apb_clk -period $apb_clk_period [get_ports apb_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM models exist only at the typical corner, so they carry 10% at every corner.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# CLOCK DOMAIN CROSSING
# Requests and acknowledges cross through two-flop synchronizers and the data they qualify is held
# until acknowledged, so each path only needs to settle within one core_clk period.
set_max_delay $core_clk_period -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
# Hold is not checked on the same apb_clk to core_clk paths, because their launch and capture clocks are asynchronous.
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
# The acknowledge and read data return through the same handshake and are bounded the same way.
set_max_delay $core_clk_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
# Hold is not checked on the same core_clk to apb_clk paths, because their launch and capture clocks are asynchronous.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
