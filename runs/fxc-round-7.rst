fxc, round 7 (lockup latches, repair margins, clean rebuild)
============================================================

Round 7 is the first round built by ``make signoff`` from a clean checkout
(commit a91a569, runs/clean-rebuild.rst). It adds a lockup latch at the end
of each scan chain (DR-21) and takes the repair margins that the extraction
gap of round 6 justifies (runs/extraction-gap.rst). Floorplan and placement
ran on ten threads, the later stages on twelve, as in round 6.

Lockup latches
--------------

The stitch ends each chain on a DLLx1 of the last flop's flavour, clocked
from the last flop's clock net, so ``scan_out`` changes after the falling
edge. In the first placement (a working run, not kept) each latch stood at
its chain's last flop, and the path from the latch to ``scan_out`` missed
the port budget in func mode, where the falling edge leaves half a cycle:

::

   Startpoint: scan_lockup_7 (negative level-sensitive latch clocked by core_clk)
   Endpoint: scan_out[7] (output port clocked by core_clk)
     500.00 clock core_clk (fall edge) ... 771.53 data arrival time
     670.00 data required time                -101.53 slack (VIOLATED)

Two buffers carried the signal across the block to the north pins. The
stitch now holds each latch fixed in the top row under its pin through global
placement, and a resize hook frees it for legalization. The placed latches
then sit within 1 um of their pins, and the placement meets setup with
+39.5 ps (round 6: +53.8 ps), in the working run and in the clean rebuild
alike. The floorplan check follows each chain through its latch.

Margins
-------

========================= ======= ======= =====================================
Setting                   Round 6 Round 7 Basis
========================= ======= ======= =====================================
FXC_HOLD_MARGIN (ps)      5       11      near-limit hold lost up to 10.3 ps
FXC_SETUP_MARGIN (ps)     30      31      near-limit setup lost up to 30.5 ps
FXC_PORT_HOLD_MARGIN (ps) 10      10      ports lost up to 17.2 ps, under 21
========================= ======= ======= =====================================

Stages
------

==================== ============ ============ =========== ============
Stage                Setup (ps)   Hold (ps)    Hold bufs   Time
==================== ============ ============ =========== ============
Placement            +39.5        n/a          n/a         20 min
Clock tree           +31.0        +9.8         1,308       7.5 min
Global route         +29.5        +10.2        319         13 min
Detailed route       +31.7 (1)    -2.1 (1)     n/a         63 min
Swap ECO             +31.7 (1)    +1.0 (1)     n/a         20 min
==================== ============ ============ =========== ============

\(1) On the routed SPEF, which equals sign-off's extraction (runs/extraction-gap.rst),
in the flow's session (both corners, ``scan_en`` free, port margins off).

Global route ended with no overflow on M2 to M7 (usage 41% on M2), and
detailed routing with no violation after 63 minutes. The working run with
round 6's margins reached global route with +29.4 ps setup and +5.0 ps hold
after 1,241 and 156 hold buffers; the wider margins took 230 more.

The flow's estimate of the tree puts its flops 20 to 28 ps later than round
6's (292.2 to 375.9 ps against 272.2 to 348.0 ps, skew 83.7 ps against
75.8 ps), with the latest flops on the accumulator control registers under
the bank row in both. The cause was not traced. The extracted figures are in
runs/clean-rebuild.rst.

ECO
---

The routed database missed hold on two scan paths: ``scan_in[2]`` to
``u_drain.g_slot[1].data[236]/SI`` by 1.29 ps (an input, whose launch is the
port) and ``u_fft.g_beat[1].data[118]/SI`` by 2.09 ps. The swap ECO as
committed for the rebuild could only slow data cells, all LVT already with no
RVT loaded, and launch clock buffers. After it tried and reversed buffers high
in the tree, the timer kept every slack hundreds of ps off (-818 to -4,351 ps
of worst setup), and every later candidate was refused; the stage stopped the
rebuild as designed. Commit b8651c7 lets capture-only clock cells take a
faster flavour, times the design afresh after a reversal that does not restore
the worst slack, and skips clock cells over 1,000 registers. On the same
database it made three swaps:

::

   ECO swap: clkbuf_leaf_2_core_clk_regs BUFx16f_ASAP7_75t_SL -> BUFx16f_ASAP7_75t_L (clock), ... hold -2.09 -> -0.10 ps
   ECO swap: u_fft.g_beat\[1\].u_gate.u_icg ICGx1_ASAP7_75t_L -> ICGx1_ASAP7_75t_SL (capture), ... hold -0.10 -> 1.84 ps
   ECO swap: u_drain.g_slot\[1\].u_data_gate.u_icg ICGx1_ASAP7_75t_L -> ICGx1_ASAP7_75t_SL (capture), ... hold -1.29 -> 1.00 ps
   ECO after: setup worst slack 31.70 ps, total negative slack 0.00 ps, 0 violating endpoints
   ECO after: hold worst slack 1.00 ps, total negative slack 0.00 ps, 0 violating endpoints

Sign-off findings
-----------------

Sign-off of the ECO's result ends SIGNOFF FAIL with 27 checks passed
(runs/clean-rebuild.rst): setup +31.70 ps and hold +1.84 ps on sign-off's
extraction, drop 0.48%, and the figures within 2% of round 6's record. Two
faults of the flow fail it.

The ECO session had already counted 184 slew violations, against none in
round 6: every clock gate's test enable and reset bypass pin (165 loads)
hangs on the bare ``scan_mode`` port with 3.2 ns of slew. The flow's SDC
holds ``scan_mode`` at 0, and ``buffer_ports`` and ``repair_design`` leave a
constant input alone. Round 6 was placed on a synthesis whose SDC predated
that case analysis, so its port got a buffer and a tree (269 input buffers in
its placement against 268 here). The flow's SDC now leaves ``scan_mode`` free
until the tree is built; a working placement with it buffers the port again
(269 input buffers).

Each lockup latch took its chain's last leaf clock net, which then reaches
from the last flop, anywhere in the block, to the latch under the north pins.
Chain 5's latch saw 62.7 ps of clock-pin slew at TT, against the 60 ps limit.
The stitch now clocks each latch from its chain's ungated clock, so that the
tree serves it from the sinks around it.

The pair's sign-off on round 7's views shows a third effect of the latches,
in func mode (DR-23, runs/clean-rebuild.rst).

A working run of the fixed flow
-------------------------------

A working run (not a hand-off, and not from a clean checkout) took the flow
with both fixes from synthesis through global route, at the round's thread
counts. Its placement ran before the func-mode scan exceptions of DR-23
(commit 5fe8f3b) and its tree and global route after them.

================== ================= ===================================
Stage              Round 7           Working run
================== ================= ===================================
Placement setup    +39.5 ps          +38.7 ps
``scan_mode``      165 pins on port  one input buffer and a tree
Latch clocks       last flop's leaf  ``core_clk`` and ``apb_clk`` roots
Tree (estimate)    292.2 to 375.9 ps 269.0 to 345.3 ps, skew 76.3 ps
After the tree     +31.0 / +9.8 ps   +30.6 / -2.8 ps (setup / hold)
Global route       +29.5 / +10.2 ps  +27.9 / +10.5 ps, no overflow
================== ================= ===================================

With the latches on the ungated clocks the tree's estimate is back to round
6's (272.2 to 348.0 ps). Hold repair after the tree stopped with one scan path
(``u_fft.step[5]/SI``) at -2.8 ps, RSZ-0064, and the repair on global routes
cleared it. Detailed routing was not run.
