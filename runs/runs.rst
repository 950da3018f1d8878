Runs of fxc
===========

One row a run that decided something. Timing is at SS in the functional mode
with scan flops, clock gates, 5% OCV, 10% on the typical-only SRAM views and
30 ps uncertainty, with ideal clocks before the tree, so every figure is an
estimate. Overflow is the global placer's share of overflowed tiles; no run
has reached global routing, so there is no DRC count yet.

===== ================== ========= =========== ====== ========== ===== ============= ==============================
Round Stage reached      WNS (ps)  TNS (ps)    Hold   Overflow   DRC   Area (um2)    Record
===== ================== ========= =========== ====== ========== ===== ============= ==============================
1     global placement   +29.0     0           n/a    0.16%      n/a   18,535        runs/fxc-place-1.rst
2     global placement   -22.6     -985.8      n/a    0.23%      n/a   18,350 (1)    runs/fxc-place-2.rst
3     global placement   -29.1     -1,441.0    n/a    0.30%      n/a   18,350 (1)    runs/fxc-place-3.rst
4     global placement   +72.1     0           n/a    0.60%      n/a   18,787        runs/fxc-place-4.rst
===== ================== ========= =========== ====== ========== ===== ============= ==============================

(1) 52.3% of the 35,090 um2 core; those rounds did not print the area.

Round 1 ran an earlier RTL whose result chain and drain were later changed.
Rounds 2 and 3 followed RTL changes to the chain, drain, scheduler, registers
and ingest; their worst paths were in the lane accumulate and the bank update,
which the RTL then shortened for round 4, where setup meets with 72 ps to
spare and the worst path moves into the FFT's input select. The lane count was chosen from the synthesis of
round 3 (runs/lanes.rst).
