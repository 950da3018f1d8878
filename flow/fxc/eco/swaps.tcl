# ROUND 6 HOLD
# cap_set to fft_done_set missed hold by 1.03 ps at FF on sign-off's extraction. cap_set is the
# only register on the first buffer, and the second feeds the other half of the burst clock, so
# the LVT masters delay cap_set's clock by 1.3 ps and the rest of the branch by 0.7 ps.
set fxc_eco_swaps {
  clkbuf_1_1__f_u_ingest.burst_clk BUFx16f_ASAP7_75t_L
  clkbuf_0_u_ingest.burst_clk BUFx16f_ASAP7_75t_L
}
