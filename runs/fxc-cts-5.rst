fxc clock tree and global route, round 4
========================================

Round 4 ran the flow from synthesis to global route (``make grt``) on twelve
threads, since the build folder was empty. The scripts are those of round 3
with one change: the global router withholds more capacity on the lower
layers (``FXC_GRT_ADJUSTMENTS``: 0.5 on M2, 0.45 on M3, 0.3 on M4, 0.15 on
M5 and M7, 0.2 on M6, against 0.25 everywhere). The first detailed route
spent most of its 3 h 36 min on M2 and M3 end-of-line and spacing faults,
with M2 at 34.5% and M7 at 0.07% after global route (runs/fxc-route-1.rst).
The adjustments are set in the global route's own hook, so the placer keeps
the platform's value.

The thread count changes the placement, so the tree differs from round 3
although its scripts are the same. Synthesis to global route took 43 min.

Clock tree
----------

At SS, from the block's clock pin, after the stage's repair:

============================ ==================== ==================== ==============
Figure                       Round 3              Round 4              Target
============================ ==================== ==================== ==============
core_clk insertion, 12,307   261.1 to 341.9 ps    265.7 to 338.7 ps    at most 350 ps
core_clk skew                80.8 ps              73.0 ps              at most 80 ps
Port registers, 531          287.1 to 335.7 ps    274.4 to 308.9 ps    250 to 350 ps
apb_clk insertion, 55        113.4 to 127.1 ps    112.6 to 126.5 ps
Hold buffers                 1,323                1,098
Setup WNS after repair       +0.2 ps              -6.9 ps (1)
Hold WNS after repair (FF)   +4.6 ps              +4.95 ps
Design area                  19,357 um2           19,354 um2 (55%)
============================ ==================== ==================== ==============

(1) The bound on ``core_rst_n`` through the reset synchronizer's scan
bypass, which the flow times with ``scan_mode`` free. Sign-off holds
``scan_mode`` at 0 in the functional mode, where that path does not exist.

Global route
------------

The router cleared its overflow in three extra iterations. The lower layers
now carry less and M5 twice as much::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              459130        185111           40.32%             0 /  0 /  0
   M3              648026        216241           33.37%             0 /  0 /  0
   M4              653653        203627           31.15%             0 /  0 /  0
   M5              902479         87061            9.65%             0 /  0 /  0
   M6              672784        122382           18.19%             0 /  0 /  0
   M7              685380           686            0.10%             0 /  0 /  0

========================== ================ ================
Figure                     Round 3 (G2)     Round 4 (G3)
========================== ================ ================
M2 demand                  238,739          185,111
M3 demand                  245,388          216,241
M5 demand                  41,638           87,061
Wire length                581,578 um       589,722 um
Extra iterations           2                3
Hold buffers added         154              79
Setup WNS, all paths       -0.4 ps (1)      -21.8 ps (1)
Setup WNS, register paths  met              +2.3 ps
Hold WNS (FF)              +5.0 ps          +4.9 ps
========================== ================ ================

The stage's report reads setup -21.8 ps (TNS -667 ps), every failing
endpoint on the ``core_rst_n`` bound through the scan bypass. Its reference
register is clocked at 357.9 ps on global routes, late in a gated FFT
subtree, so the port's budget loses that latency. The worst path between
registers runs from ``u_fft.step[4]`` to ``u_fft.input_imag[0][15]`` with
+2.3 ps.

The clock window on global routes::

   core_clk   12307 flops  insertion  278.1 to  352.1 ps  skew  74.0 ps
   apb_clk       55 flops  insertion  114.4 to  131.5 ps  skew  17.1 ps
   port         531 flops  insertion  293.6 to  319.8 ps  outside 0

Skew now meets its limit with 6 ps to spare, and the port registers sit in
the middle of their window. The latest flop is 2.1 ps over the 350 ps cap.

Open
----

- The insertion cap is missed by 2.1 ps on global routes.
- Whether the adjustments shorten the detailed route is judged in its own
  record.
