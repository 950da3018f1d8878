fxc placement, round 2
======================

The second round placed the netlist after RTL changes in the lanes, banks,
FFT, ingest, scheduler, drain, registers and result chain, on the same
outline and scripts. Setup now misses by 22.6 ps at SS, inside the 50 ps allowed at this
stage, and the misses are all in the arithmetic of the lanes and of the bank
update. Conditions are those of round 1 (functional mode at SS, scan flops,
5% OCV, 10% on the typical-only SRAM models, ideal clocks), so the figures
are estimates.

::

   Scan: 11812 flops swapped for scan flops
   Scan: chain 0 on core_clk holds 1469 flops
   [INFO GPL-0042] Number of overflowed tiles: 259 (0.23%)
   [INFO GPL-1013] Total timing-driven delta area: 281.77 (+2.81%)
   Constraint check: check_setup is clean
   worst slack max -22.6
   tns max -985.8

Worst paths
-----------

128 endpoints miss, all in core_clk:

================================================= ======= =========
Endpoints                                         Count   Worst
================================================= ======= =========
``g_lane[*].u_lane.out_data``                     50      -22.6 ps
``g_lane[*].u_lane.coarse_imag``, ``coarse_real`` 48      -20.0 ps
``g_pair[*].u_accum`` bank ``wd_in``              28      -10.8 ps
``u_fft.cap_data``                                2       -1.4 ps
================================================= ======= =========

Lane accumulate. From ``g_lane[0].u_lane.zoom_align`` to
``g_lane[0].u_lane.out_data[47]`` the path has 23 stages. The merged
alignment register again drives the lanes through two BUFx6f (fanout 15 and
30, 104 ps), and the shift, the exponent-sum alignment and the 32-bit
saturating add take the remaining 745 ps.

::

   g_lane[0].u_lane.zoom_align$_DFF_P_/QN (SDFHx1)    79.7   79.7
   place9346/Y (BUFx6f), fanout 30                    68.2  205.6
   _077148_/Y (OA22x2)                                32.0  827.5
   _077264_/Y (AND2x2), fanout 13                     58.3  885.8
   _077365_/Y (AO21x1)                                62.7  948.5
   g_lane[0].u_lane.out_data[47]$_DFF_P_/D                  951.9
   data required time                                       929.3
   slack                                                    -22.6

Bank update. From ``g_pair[2].u_accum.write_data[1]`` to ``wd_in[10]`` of
``g_pair[2].u_accum.g_bank[0]`` the saturating add of the read-modify-write
takes 20 stages, with a carry chain of five MAJx2 (930.8 ps against 920 ps,
the SRAM setup included).

The FFT capture path from ``u_ingest.use_shadow`` to ``u_fft.cap_data[25]``
has 22 stages and misses by 1.4 ps.

Diagnosis and fix
-----------------

Wire delay is small on all of these. The stream and chain ports keep 279 ps
or more, so the outline and pins are not the cause. The placement stages
have no setup repair of their own (that follows the clock tree), and no cell
went to SLVT, so repair has both sizing and 35% of SLVT left. The lasting fix
is in the RTL.

- Register the aligned product in ``fxc_lane`` ahead of the 32-bit
  saturating add, or keep one alignment-select register per lane so that no
  buffer tree sits in front of the shifter.
- Split the saturating add of the bank update in ``fxc_accum`` from the
  write to ``wd_in``, or precompute the saturation flags one stage earlier.

Results
-------

======================== ========== ==========
Figure                   Round 1    Round 2
======================== ========== ==========
Synthesized cells        66,751     64,908
Cells after placement    64,860     63,884
Utilization              52.6%      52.3%
SLVT share               0%         0%
WNS (SS, func)           +29.0 ps   -22.6 ps
TNS (SS, func)           0          -985.8 ps
Failing endpoints        0          128
Overflowed tiles (GPL)   0.16%      0.23%
======================== ========== ==========

Not checked here: hold, the shift mode, routing and IR. The RTL changed
between the rounds, so the difference is the RTL's, not the flow's.
