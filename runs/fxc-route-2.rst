fxc detailed route, round 2
===========================

Detailed routing ran on the global routes of round G3 (runs/fxc-cts-5.rst),
on ten threads with the flow's stock router settings, signals on M2 to M7.
The router ended with no violation after 1 h 16 min (1 h 20 min with pin
access), at a peak of 27.5 GB: 467,422 um of wire and 709,350 vias.

Round 1 took 3 h 36 min on eight threads. Two things changed, the global
router's layer adjustments and the thread count, so the gain cannot be split
between them exactly. Ten threads against eight account for at most a
quarter. The rest follows from fewer faults to repair in every pass.

Progress
--------

=========== ========== ============ ========== ============ ==========
Pass        Round 1                 Round 2
----------- ----------------------- ----------------------------------
\           Elapsed    Violations   Elapsed    Violations   Memory
=========== ========== ============ ========== ============ ==========
0           48 min     25,588       22 min     20,901       24.7 GB
1           72 min     3,321        27 min     2,279        27.5 GB
2           53 min     2,186        17 min     1,328        27.5 GB
3           25 min     45           8 min      26           27.5 GB
4 to 6      2 min      9, 2, 2      1 min      2, 2, 0
7           3 min      0            -          -
=========== ========== ============ ========== ============ ==========

After the first pass::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    194      0    178      0     14      0      2      0
   EOL                  0    859      0    104      0     74      0      6      0      1      0      0
   Metal Spacing       33    412      0    770      0    310      0    113      0     15      0      0
   Recheck             24   5549      0   3155      0    595      0     78      0     21      0      2
   Short                0   1465     49    225     12    208     23     77      2     24      0      0
   eolKeepOut           0   5604      0    362      0    308      0     30      0      3      0      0

M2 end-of-line faults fell from 1,278 to 859 and M2 shorts from 2,435 to
1,465 against round 1. M2 and M3 still hold most of them, since every pin
is reached from M2.

Wire by layer
-------------

===== ============ ============
Layer Round 1      Round 2
===== ============ ============
M2    n/r          94,052 um
M3    n/r          132,612 um
M4    n/r          124,057 um
M5    n/r          46,768 um
M6    n/r          69,530 um
M7    n/r          402 um
===== ============ ============

n/r: not recorded in round 1. Total wire rose by 0.6% and vias fell by 3.8%.
M7 stays almost empty, because the clock's non-default rule and the global
router's choices keep signals below it; the adjustments moved demand to M4
and M5.

Timing on extracted parasitics
------------------------------

The flow's final report read setup -29.19 ps (TNS -62.98 ps) and an
output-port hold miss of -8.68 ps at FF. Unlike round 1, the worst setup path
is between registers: ``u_fft.step[0]`` fans out through ``place7262``
(BUFx10, 82 loads), whose far load sees 230 ps of slew and 75 ps of wire,
to ``u_fft.input_real[1][14]``. It had +2.3 ps on global routes.

``signoff run`` with the timing checks alone, on this database
(``--only timing``, a configuration that points at the base variant), read::

   FAIL  slack        setup/func/SS: -29.19 ps, u_fft.step[0] to u_fft.input_real[1][14]; 8 endpoints
                      hold/func/FF: -2.0 ps, scan_in[0] to g_pair[0].u_accum.clear_address[0]/SI
                      output_hold/func/FF: -5.12 ps, stream_out_data[8]; 13 of 261 endpoints
   FAIL  electrical   slew/func/SS: 55 pins over 320 ps, worst 386.1 ps at place6073/A
   FAIL  clocks       slew/func/TT: 61.5 ps against 60 ps at u_drain.g_slot[0].data[114]/CLK, 6 pins
   PASS  parasitics, corners, exceptions, constrained, sdc

The ECO stage (``make eco``) reads the same setup figure and 57 slew
violations from its own extraction, so it works on what sign-off sees. The
clock-pin slew is on two drain leaf nets that span 70 um; the ECO stage does
not touch the tree, so that item stays open for the next tree round.

Own checks on the routed database
---------------------------------

``make check-clock check-utilization check-slvt`` on the base variant with
its extracted SPEF::

   clock       flops    min_ps    max_ps  skew_ps
   core_clk    12307     252.5     327.4     74.9
   apb_clk        55     109.5     119.4      9.9
   port          531     266.2     293.8
   PASS clock insertion
   PASS utilization: 53.6% at the start, within 52% to 54%
   PASS slvt share: 3.2% of the cells, limit 35%

On extracted parasitics the tree reads 25 ps faster at its latest flops than
the global router's estimate (352.1 ps), so the cap, the skew limit and the
port window are all met on the routed block. The latest flops are still the
FFT's Z-store cells.
