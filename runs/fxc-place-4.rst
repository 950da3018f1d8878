fxc placement, round 4
======================

Round 4 placed the RTL with the shorter lane, bank-update and scaler paths,
on the outline and scripts of round 3. Setup now meets at SS with 72.1 ps to
spare, under the same conditions: functional mode, scan flops and clock gates
in place, 5% OCV, 10% on the typical-only SRAM views, 30 ps of uncertainty
and ideal clocks. The SRAM arcs are typical-only, so the figures are
estimates.

::

   Design area 18787 um^2 54% utilization.
   [INFO GPL-0042] Number of overflowed tiles: 669 (0.60%)
   worst slack max 72.1
   tns max 0.0

Worst path
----------

The worst core_clk path now lies in the FFT. It starts at the butterfly step
counter ``u_fft.step[3]`` and ends at the butterfly input registers
``u_fft.input_imag`` and ``input_real``. The decoded step drives the select
of the captured-burst multiplexer through an inverter of fanout 27 and a
buffer of fanout 14 (230 ps in all), ahead of the 16-to-1 select of the
sample and its conversion to fixed point.

::

   u_fft.step[3]$_SDFFE_PP0P_/QN (SDFHx1)              83.0    83.0
   _089409_/Y (INVx4), fanout 27                       73.4   311.3
   place6604/Y (BUFx5), fanout 14                      81.6   392.9
   _096461_/Y (NOR2x1)                                 27.3   860.8
   u_fft.input_imag[3][14]$_DFF_P_/D                          861.5
   data required time                                         933.6
   slack                                                       72.1

The lanes and the bank update, which bound rounds 2 and 3, no longer appear
among the worst 200 endpoints.

Results
-------

============================== ========== ==========
Figure                         Round 3    Round 4
============================== ========== ==========
Synthesized cells              65,267     65,993
Cells after placement          63,686     64,245
Utilization                    52.3%      54%
SLVT share                     0%         0%
WNS (SS, func)                 -29.1 ps   +72.1 ps
TNS (SS, func)                 -1,441.0   0
Overflowed tiles (GPL)         0.30%      0.60%
============================== ========== ==========

Cells after placement leave out the 4,894 taps. Utilization rose by 1.7
points with the added pipeline flops (about 22 a lane and 138 a bank pair).

Not checked here: hold (no clock tree), the shift mode, routing and IR.
