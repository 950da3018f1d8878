# CLOCKS
create_clock -name core_clk -period $core_clk_period [get_ports core_clk]
create_clock -name apb_clk -period $apb_clk_period [get_ports apb_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# COPIES' CLOCK PINS
# Each copy's core_clk pin carries a clock of its own, so that paths across the seam see the 30 ps
# by which either copy may be clocked late. OpenSTA takes an inter-clock uncertainty in place of
# the clocks' own, so it holds both parts: 30 + 30 ps for setup and 10 + 30 ps for hold.
# The tree builder stops on a pin that two clocks reach, so the clocks exist once it has run.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  create_generated_clock -name core_clk_west -source [get_ports core_clk] -divide_by 1 [get_pins u_west/core_clk]
  create_generated_clock -name core_clk_east -source [get_ports core_clk] -divide_by 1 [get_pins u_east/core_clk]
  set_clock_uncertainty -setup 30 [get_clocks {core_clk_west core_clk_east}]
  set_clock_uncertainty -hold 10 [get_clocks {core_clk_west core_clk_east}]
  foreach {launch capture} {core_clk_west core_clk_east core_clk_east core_clk_west} {
    set_clock_uncertainty -setup 60 -from [get_clocks $launch] -to [get_clocks $capture]
    set_clock_uncertainty -hold 40 -from [get_clocks $launch] -to [get_clocks $capture]
  }
}

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
