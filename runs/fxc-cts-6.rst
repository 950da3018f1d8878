fxc clock tree, round 5 (branch balance)
========================================

Round 5 ran the tree stage alone, four times on two threads, from the
placement of round 4, with only the post-tree hook changed. Its best tree was
then routed globally without repair to judge it. Nothing of round 5 has been
detail-routed, so the routed results of round 4 (runs/fxc-route-2.rst) still
come from the round 4 tree.

Cause
-----

The tree builder splits ``core_clk`` into a tree over the 154 clock gates, a
tree over the 301 ungated flops, and one subtree behind each gate, and then
balances the branches with 53 delay buffers (BUFx16f). The chain lengths fit
about 20 ps a buffer, which is what a buffer in the straight chain in front
of the ungated tree adds. A delay buffer that drives a shared branch point
over a long wire adds 25 to 30 ps, so the branches that got three or four of
them end late:

=============================== ============== ============== ==================
Branches                        Delay buffers  Added by them  Flops end at
=============================== ============== ============== ==================
FFT Z-store gates (16)          3              91.5 to 91.9   328.7 to 338.7 ps
Ingest record, schedule, zoom   4              100 to 102     326.9 to 331.5 ps
Lane select and multiply        3 to 4         90 to 98       322.0 to 327.7 ps
FFT output gate                 0              0              265.7 to 270.1 ps
FFT beat gates                  1              21.3           284.1 to 304.6 ps
=============================== ============== ============== ==================

The latest flops are therefore late because of delay buffers, not their own
subtrees, and the earliest sit behind a gate that got none.

Fix
---

After the tree, the hook takes out a delay buffer whose flops are on average
later than the median by more than half its delay, as long as none of them
would then come before the tree's earliest flop, smallest branches first and
one a branch in each round. A gated branch whose flops are early of the
median by more than half a delay buffer gets one BUFx16f at its gate, unless
that puts its latest flop after the tree's latest. Gates with port registers
are left alone, since delaying the west stream and chain gates cost 183 hold
buffers on the input ports in one run.

Runs
----

At SS from the clock pin, after the stage's repair:

======================== ==================== ================ ======= ============ =====================
Run                      Insertion            Port registers   Skew    Hold buffers Setup, reset bound (1)
======================== ==================== ================ ======= ============ =====================
Round 4 (committed hook) 265.7 to 338.7 ps    274.4 to 308.9   73.0    1,098        -6.9 ps
Late branches only       265.7 to 326.8 ps    274.4 to 308.9   61.1    1,106        -24.6 ps
Both, every gate         279.9 to 326.8 ps    285.5 to 308.9   46.9    1,194        -31.4 ps
Both, port gates kept    274.4 to 326.8 ps    274.4 to 308.9   52.3    1,010        -27.7 ps
======================== ==================== ================ ======= ============ =====================

(1) Every ``core_clk`` path meets in every run (setup +8.3 ps in the last),
and hold after repair is +4.95 ps at FF in each. The bound on ``core_rst_n``
through the scan bypass, which sign-off does not time in the functional mode,
came out worse only because the repair took a different course on the scan
mode and reset fan-out nets.

A control run of the committed hook on two threads reproduced round 4's tree
and repair exactly.

On global routes
----------------

Pin access and global routing, without repair:

================== ==================== ================ =======
Tree               Insertion            Port registers   Skew
================== ==================== ================ =======
Round 4            278.1 to 352.1 ps    293.6 to 319.8   74.0
Last run above     283.9 to 335.6 ps    283.9 to 319.9   51.7
================== ==================== ================ =======

The first row equals what the flow's own global-route stage printed for
round 4, so the two measures agree. The new tree meets the 350 ps cap by
14.4 ps and the skew limit by 28.3 ps. The latest flops are now the drain's
data slot 0, on two leaf nets that span 70 um with 27 ps of wire.

Not run
-------

- The global-route stage with repair, detailed routing and sign-off on the
  new tree.
- The tree builder's own options.
- The two long drain leaf nets, which also set the clock-pin slew at TT on
  the routed round 4 (61.5 ps against 60 ps on six flops). A smaller cluster
  diameter or a split of those leaves is the next step there.
