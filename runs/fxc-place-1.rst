fxc placement, round 1
======================

This is the first placement of the full netlist (LANES = 6) through the
whole flow: synthesis, floorplan, macros, pins, grid, taps, scan swap and
stitch, global and detailed placement. It decided the outline. Timing is at
SS in the functional mode, with the scan flops and clock gates in place, 5%
OCV, 10% on the SRAMs, 30 ps of uncertainty and ideal clocks. The SRAM arcs
come from typical-only models, so every figure here is an estimate.

Outline
-------

The synthesized netlist held 17,672 um2 of standard cells and macros. After
the scan swap the cells take 9,600 um2 and the SRAMs 8,895 um2, so 53% asks
for 34,900 um2 of core. The die is set to 237.6 x 153.36 um (22 pitches of
the M7 straps, aspect 1.55) and the core to 235.44 x 149.04 um, 552 rows, so
that the banks flush with the north edge sit on the M4 tracks.

::

   Design area 18535 um^2 53% utilization.
   Scan: 11848 flops swapped for scan flops
   Scan: chain 0 on core_clk holds 1474 flops
   Scan: chain 8 on apb_clk holds 53 flops
   [INFO GPL-0042] Number of overflowed tiles: 176 (0.16%)
   Supply check: every supply pin reaches VDD or VSS
   Constraint check: check_setup is clean
   worst slack max 29.0

Worst path
----------

The worst functional path starts at ``g_lane[0].u_lane.first_align`` and
ends at ``g_lane[1].u_lane.out_data[3]``. Synthesis merged the equal
``first_align`` registers of the six lanes into one, so a single flop drives
the alignment select of every lane through a buffer tree of fanout 16, 94
and 17. That tree costs 160 ps before the 14 gates of the shift and the
saturating add.

::

   g_lane[0].u_lane.first_align$_DFF_P_/QN (SDFHx1)   91.8   91.8
   place7545/Y (BUFx10), fanout 94                    67.3  247.4
   place7544/Y (BUFx2), fanout 17                     93.8  341.2
   _077318_/Y (XNOR2x2)                               61.3  761.0
   _077319_/Y (AND2x2), fanout 24                     81.2  842.2
   g_lane[1].u_lane.out_data[3]$_DFF_P_/D                   904.3
   data required time                                       933.3
   slack                                                     29.0

Results
-------

======================== ==========
Figure                   Round 1
======================== ==========
Cells after placement    64,860
Utilization              52.6%
SLVT share               0%
WNS (SS, func)           +29.0 ps
TNS (SS, func)           0
Overflowed tiles (GPL)   0.16%
Scan chains              8 x 1,474 to 1,475 and 1 x 53
======================== ==========

Not checked here: hold (no clock tree yet), the shift mode, routing and IR.
The placer's own timing-driven pass printed a worst slack of -4 ns while the
scan controls were still unbuffered, and that figure was not used.
