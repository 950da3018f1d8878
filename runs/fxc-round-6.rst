fxc, round 6 (grid, leaf clusters, repair margins)
==================================================

Round 6 ran the flow of ``fxc`` from the floorplan to global route on the
synthesis of round 4 (commits 1a5c6bb and 5451a99): floorplan and placement
on ten threads, the tree and global route on twelve. It answers the misses of
the first sign-off run (runs/fxc-signoff-1.rst).

Changes
-------

- Grid: M5 straps every 2.7 um instead of 5.4 um, and a grid of its own over
  each staging register file (M5 every 0.864 um, M6 every 1.536 um), joined
  to the M7 straps above it. The floorplan moves the files 1.14 um east and
  widens the channel between them to 13.24 um, so that a VDD and a VSS M7
  strap cross each file; at the old place the east file had no VSS strap over
  it, and the supply check after the grid stopped the flow on its open VSS.
- Tree: leaf clusters of at most 24 sinks within 45 um (30 within 60 before).
- Repair: setup 30 ps past its limit after the tree and on global routes,
  slew and capacitance 20% inside theirs on global routes, and every port's
  minimum delay 10 ps tighter in the flow's SDC.
- The flow's SDC holds ``scan_mode`` at 0 (below).

Drop
----

A scratch drop analysis (OpenROAD's ``analyze_power_grid``, with sign-off's
sheet and cut resistances, each instance at its power from the first sign-off
run, fed over the M7 straps) put the worst node of each net at:

=========================================== ======= =========== ========= =======
Database and grid                           Logic   Clock bufs  Staging   Worst
=========================================== ======= =========== ========= =======
Round 4, its own grid (sign-off read 1.56%) 7.7 mV  7.8 mV      10.9 mV   1.56%
Round 4, M5 every 2.7 um                    3.5 mV  3.3 mV      7.0 mV    0.99%
Round 4, staging grid only                  7.7 mV  7.8 mV      2.4 mV    1.11%
Round 4, both                               3.2 mV  3.3 mV      2.4 mV    0.47%
Round 6 global route, both                  2.2 mV  1.9 mV      3.0 mV    0.43%
=========================================== ======= =========== ========= =======

The first row matches sign-off's figure for that database, which is why the
scratch analysis was trusted to rank the grids. The budget is 0.8% (5.6 mV).
In the last row 66,580 of 72,654 instances had a power from round 4; the
rest are new buffers at zero.

Flow SDC and the reset bypass
-----------------------------

The first global-route repair of round 6, aiming 30 ps past setup, spent over
1,500 iterations on ``core_rst_n`` to ``u_drain.index[0]`` at -42 ps against
the margin and did not move it, and was stopped. With ``scan_mode`` free, as
the flow had it, ``core_rst_n`` reaches every synchronous reset through the
reset synchronizer's scan bypass. Sign-off has no such path: ``scan_mode`` is
0 in the functional mode, and in the shift mode the flops take their scan
inputs (round 4's flow read -21.8 ps on this path while sign-off's shift mode
met setup). The flow now holds ``scan_mode`` at 0 and leaves only ``scan_en``
free, and the tree and global route were run again.

Tree
----

As built, the flops ended 299.2 to 383.0 ps after the clock pin. The branch
balance step took out 17 delay buffers and added 26 at gates, for 272.2 to
348.0 ps and 75.8 ps of skew, with the port registers at 272.2 to 319.3 ps.
The stage's repair (setup margin 30 ps, hold margin 5 ps) inserted 937 hold
buffers and ended at +31.6 ps setup and +4.9 ps hold on placement parasitics.

A trial of the same tree settings on round 4's placement had given 268.0 to
328.4 ps and 60.4 ps of skew; the placement of round 6 puts the latest
branches about 20 ps later.

Global route
------------

No overflow, after two extra iterations:

=========== ============ ========== ============
Layer       Resource     Demand     Usage
=========== ============ ========== ============
M2          459,305      183,796    40.0%
M3          623,508      208,952    33.5%
M4          642,121      199,904    31.1%
M5          836,257      90,060     10.8%
M6          669,806      126,048    18.8%
M7          685,380      3,996      0.6%
=========== ============ ========== ============

The closer M5 straps cost M5 7% of its resource (902,479 in round 4). The
stage's repair fixed 30 slew and one capacitance miss inside the 20% margins
with 33 buffers and 14 resizes, then setup to +33.1 ps (70 resizes, 4 buffers) and hold to
+5.0 ps (192 hold buffers) in under 2.5 minutes. On global routes
``core_clk`` setup is +35.5 ps and hold +5.0 ps; cell area 19,485 um2
(19,487 in round 4); flops 279.6 to 349.4 ps, skew 69.8 ps, port registers
279.6 to 329.9 ps. The stage took 10 minutes.
