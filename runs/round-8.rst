fxc, round 8 (clean rebuild with the fixed flow)
================================================

Round 8 is the flow of round 7 with its two fixes (``scan_mode`` free until
the tree is built, each lockup latch clocked from its chain's ungated clock)
and the func-mode false paths of DR-23. ``make signoff`` ran from a fresh
clone of commit 2be2aec with an empty build folder, an empty HOME and only
the machine's tools on PATH. It started at 04:35 UTC and stopped at the swap
ECO after 1 h 50 min, with the block routed and no violation. The ECO stage
was then fixed, the clone brought to commit 0e7ec53 (which changes only the
ECO stage), and ``make signoff`` run again in it: the flow found the routed
database up to date and went on from the ECO (06:55 to 08:10 UTC). So, as in round 7, everything
up to the routed database comes from the clean run, and the ECO and what
follows it do not.

Stages
------

==================== ============ ============ =========== ============
Stage                Setup (ps)   Hold (ps)    Hold bufs   Time
==================== ============ ============ =========== ============
Synthesis            n/a          n/a          n/a         2.7 min
Placement            +30.5        n/a          n/a         13 min
Clock tree           +34.5        +11.0        139         8.2 min
Global route         +31.1        +11.0        n/r         8.9 min
Detailed route       +28.3 (1)    -2.21 (1)    n/a         66.5 min
Final report, GDS    n/a          n/a          n/a         5.2 min
==================== ============ ============ =========== ============

\(1) In the ECO's session on the routed SPEF (both corners loaded,
``scan_en`` free, port margins off).

Placement is +30.5 ps (the working run of the same flow read +38.7 ps, on an
earlier commit). The tree's estimate put every flop at 272.2 to 330.6 ps and
the 531 port registers at 284.0 to 319.1 ps. Detailed route ended with no
violation.

The ECO stop
------------

::

   ECO skip: input139 (data), no slower flavour of BUFx2_ASAP7_75t_L is loaded
   ECO: 0 swaps
   Error: eco_swap.tcl, 142 the swaps leave 1 hold endpoints under the 1 ps target,
     the worst at -2.21 ps: g_pair[0].u_accum.clear_address[0]$_SDFFE_PP0P_/SI

The endpoint is the first flop of chain 0, fed from ``scan_in[0]`` through
its port buffer, and every capture clock cell on the path is already SLVT.
Sign-off's slack check on the same routed database (``-D variant=base
--only slack``) passed all 42 items, with this endpoint the worst hold at
+1.66 ps at FF. The input delay counts from the register nearest the mean
clock arrival. Sign-off picks that register one corner at a time and with
Liberty copies of its own (``u_fft.g_beat[12].data[45]``, 181.9 ps at FF),
while the ECO's session, with both corners loaded, took one at 178.0 ps, and
a session with the fast corner alone one at 174.8 ps (-5.47 ps).

The ECO stage now reports such endpoints instead of stopping, and a new
step, ``make eco-hold-check``, times the swapped database with the fast
corner alone and fails on any register endpoint under the target, leaving
paths from and to ports to sign-off's port budgets (commits aed8660 and
0e7ec53). On round 8 it passes at the 1 ps target and fails at a 12 ps
target, whose worst register endpoint is at 5.88 ps. The ECO made no swap, so
the hand-off equals the routed database.

Sign-off of round 8
-------------------

``signoff run signoff/fxc.toml -j 4`` on the hand-off, with the own checks'
faults planted for the first time in a whole run:

::

   FAIL  electrical   9 of 13 items passed
         fail slew/func/SS: 29 pins over; worst g_pair[0].u_accum.g_queue[1].entry_data[112]$_DFF_P_/SE 0.3325 ns (at most 0.32)
   FAIL  clocks       14 of 16 items passed
         fail slew/func/TT: 114.96 ps (at most 60), u_chain.west_write$_SDFFE_PN0P_/CLK; 1 of 12371 pins over
   PASS  slack        42 of 42 items passed
   PASS  faults       10 of 10 items passed, 561 s
   FAIL  record       18 of 20 items passed
         fail excepted_endpoints: 3602, recorded as 3584 (within 0.02)
         fail exceptions: 14, recorded as 12 (within 0.02)
   SIGNOFF FAIL fxc (not signed off): 27 passed; failed: clocks, electrical, record

Round 7's two faults are gone: ``scan_mode`` is buffered and no lockup latch
is over the clock slew limit. Three new failures remain:

- ``electrical``: 29 ``SE`` pins on one ``scan_en`` branch in
  ``g_pair[0]``'s accumulator end 1.7 to 12.5 ps over the 320 ps limit at SS.
  The global-route repair, with a 20% margin, found 20 slew violations and
  left this branch under its target; routing added the rest. The flow's own
  final report lists the same 29 pins.
- ``clocks``: ``u_chain.west_write`` sits on the first-level tree net
  ``clknet_1_0_0_core_clk_regs``, at 115 ps of clock slew at TT against
  60 ps. It was already there after the tree step, where the branch balance
  takes delay buffers out and moves their loads up.
- ``record``: the two exception figures, which DR-23's two false paths
  moved. ``signoff run --only exceptions --record`` on the same database
  renewed them in runs/signoff.csv (commit b3221bf). Every other figure lies
  within 2% of the round 6 row.

================================ ============= ============= =============
Figure                           Round 6 (E2)  Round 7       Round 8
================================ ============= ============= =============
Setup slack, func SS             +18.77 ps     +31.70 ps     +28.28 ps
Hold slack, FF                   +0.29 ps      +1.84 ps      +1.66 ps
Cell area                        10,447.5 um2  10,647.7 um2  10,616 um2
Wire length                      467,952 um    473,921 um    470,380 um
Power (TT, bench workload)       84.73 mW      85.10 mW      84.77 mW
Timed endpoints                  52,504        52,528        52,504
================================ ============= ============= =============

The fixes (commit 97bfe50): the post-tree hook gives every register on a net
that also drives clock buffers or gates a buffer of its own beside its clock
pin, and the global-route repair keeps a 35% slew margin.

Working run with the fixes
--------------------------

``make handoff`` ran from round 8's placement in a work folder of its own,
at the same thread counts, with the fixes of 97bfe50. The tree step took
four registers off trunk nets, ``u_chain.west_write`` among them, and the
global-route repair found 82 slew violations at the new margin. Global route
ended at +33.0 ps setup and +11.0 ps hold with no overflow, and detailed
route with no violation after 69.8 min. The ECO made no swap (hold +4.47 ps
in its session). Sign-off's checks on that routed database (``--only
electrical,clocks,slack``):

::

   FAIL  electrical   13 of 14 items passed
         fail pending/slew/*: nothing fails under the pending row fxc:electrical:slew/*: remove the row
   FAIL  clocks       16 of 17 items passed
         fail pending/slew/*: nothing fails under the pending row fxc:clocks:slew/*: remove the row
   FAIL  slack        41 of 42 items passed
         fail setup/func/SS: -0.001288 ns (at least 0), u_fft.step[0]$_SDFFE_PP0P_/QN to u_fft.input_real[0][11]$_DFF_P_/D; 1 of 25988 endpoints miss

Both slew misses are gone, so the two pending rows fail only because nothing
fails under them. Setup now misses by 1.29 ps at SS on one FFT path, which
lost 34 ps between global route and the routed extraction, more than the
31 ps setup margin (round 8's worst path, the same FFT input select, had
+28.28 ps). Hold is +4.47 ps. The first try of this ECO took its input from
the default work folder; ``mk/eco.mk`` now follows ``FXC_WORK`` (commit
a439315).

The swap ECO then learned to repair setup (commit 934f53a): data cells of a
path under a 1 ps setup target take the next faster flavour, from the
endpoint back, and a swap stays only if the endpoint gains and no hold
endpoint, slew or capacitance limit gets worse. On this database:

::

   ECO: 0 hold endpoints under the 1 ps target
   ECO: 1 setup endpoints under the 1 ps target
   ECO swap: rebuffer8106 BUFx2_ASAP7_75t_L -> BUFx2_ASAP7_75t_SL (setup), u_fft.input_real[0][11]$_DFF_P_/D setup -1.29 -> 11.50 ps
   ECO after: hold worst slack 4.47 ps, total negative slack 0.00 ps, 0 violating endpoints
   Hold check: no register endpoint under the 1 ps target

Sign-off's checks on the swapped database (the ``eco`` variant after the
final report):

::

   FAIL  electrical   13 of 14 items passed
         fail pending/slew/*: nothing fails under the pending row fxc:electrical:slew/*: remove the row
   PASS  slack        42 of 42 items passed
   FAIL  clocks       16 of 17 items passed
         fail pending/slew/*: nothing fails under the pending row fxc:clocks:slew/*: remove the row
   figures: period_ns=1 setup_slack_ns=0.011497 hold_slack_ns=0.004467

So the working run meets timing (+11.50 ps setup at SS, +4.47 ps hold at FF)
and both slew limits. The ECO was run a second time into another variant
after its procedures were merged (commit a76d7ef), with the same swap and
the same slacks.

Own checks
----------

``make routed-checks`` in the clone, on the hand-off:

============================== ========================================================== ======
Check                          Result on round 8                                          Status
============================== ========================================================== ======
Scan shift, one copy           nine chains, routed netlist                                pass
Scan shift, two copies         nine chains with either copy 30 ps late                    pass
Four-state                     RTL and routed netlist, no unknown output                  pass
Clock insertion and skew       core_clk 254.4 to 312.9 ps, skew 58.5 ps; 531 port         pass
                               registers 270.0 to 308.1 ps
Utilization at the start       53.6%                                                      pass
SLVT share                     3.0% of the cells                                          pass
Stream latency                 3 cycles a copy, 6 across the pair                         pass
Abutment of two copies' LEF    227 seam pairs, pin order agrees                           pass
Liberty against the block's    every arc within 1.69 ps at SS, 1.26 ps at TT, 1.04 ps at  pass
STA                            FF
Flat timing, func              either copy 30 ps early: setup +16.0 ps at SS, hold        pass
                               +5.7 ps at FF
Flat timing, shift             setup +1,798.6 ps at SS, hold +8.3 ps at FF                pass
============================== ========================================================== ======

The faults check planted each own check's bad input in a copy and saw all ten
fail with the expected text, flat timing and scan shift included, which had
failed on the clean copy when the faults were first tried on round 6.

The pair on the models
----------------------

``make pair-timing`` on the pair routed with round 8's views, each copy 30 ps
late in turn (slack in ps):

====== ===== ========================== ========================== ===================
Corner Mode  West to east, setup / hold East to west, setup / hold All paths
====== ===== ========================== ========================== ===================
SS     func  +275.9 / +235.1            +273.7 / +333.9            -6.4 / -198.0
FF     func  +583.1 / +90.9             +546.0 / +167.5            +222.1 / -146.8
SS     shift +9,275.9 / +235.1          +9,273.7 / +333.9          +1,510.4 / -198.0
FF     shift +9,583.1 / +90.9           +9,546.0 / +167.5          +1,675.5 / -146.8
====== ===== ========================== ========================== ===================

The table gives the worst of the three cases (both copies with 60 ps of setup
and 40 ps of hold uncertainty between them, or either copy late). Every path
between the copies meets. The all-paths column is the pair's outer ports,
whose budgets count from the top's clock pin ('tool:' rows of
signoff/pending).

The pair's whole sign-off did not run, because ``make signoff`` runs it after
the block's, which failed. Its timing, electrical, corner, extraction and
drop checks were run on their own on the same views and GDS (``signoff run
signoff/fxc_pair.toml --only slack,parasitics,ir,electrical,corners``):

::

   OPEN  slack        17 of 24 items passed
         fail output_setup/func/SS: -0.006419 ns (at least 0), u_east/stream_out_head[6] to stream_out_head[6]; 1 of 277 endpoints miss
         fail hold/func/SS: -0.19796 ns (at least 0), scan_in[0] to u_west/scan_in[0]; 294 of 530 endpoints miss
         fail hold/func/FF: -0.14677 ns (at least 0), scan_in[0] to u_west/scan_in[0]; 294 of 530 endpoints miss
   OPEN  parasitics   0 of 3 items passed
   PASS  electrical   13 of 13 items passed
   PASS  corners      11 of 11 items passed
   OPEN  ir           0 of 2 items passed
         fail drop/VDD: 1.5491 % (at most 1.2), 10.8 mV at u_east (371.576, 85.32)
         fail drop/VSS: 2.0167 % (at most 1.2), 14.1 mV at u_west (128.576, 85.32)

Everything that failed is under a 'tool:' row; the worst hold endpoint is an
outer input and the one output-setup miss an outer output. With the copies'
``scan_mode`` buffered, the electrical check passes.

Hand-off set
------------

``make signoff`` wrote the hand-off set beside the sign-off run
(build/handoff, from the ``eco`` variant at commit 0e7ec53). Its manifest,
shortened:

::

   fxc hand-off set
   commit    0e7ec5321a770a22932e26cc907b57d4b0f77285
   database  build/flow/fxc/results/asap7/fxc/eco/6_final.odb
   fxc.gds                101314108  234a6f34...  make handoff, build/flow/fxc/results/asap7/fxc/eco/6_final.gds
   fxc.lef                    93596  3e59470b...  make views-lef, build/views/fxc/fxc.lef
   fxc_ss.lib                446023  ad33aea6...  make views-lib, build/views/fxc/fxc_ss.lib
   fxc.v                    9128394  cad4622e...  make views-netlist, build/views/fxc/fxc.v
   fxc.spef               111171125  963430ef...  make views-spef, build/views/fxc/fxc.spef
   fxc_physical.v          18163471  86825714...  make handoff-set, write_verilog -include_pwr_gnd of ...

The netlist without physical-only cells holds 69,504 standard cells and the
eight SRAMs. No tool other than the views' own checks read the set back.

'tool:' rows tried again
------------------------

Before round 8's views existed, the pair's 'tool:' rows were tried again with
signoff 1.6d on round 7's views and GDS, with the current constraints
(``--only slack,parasitics,ir,electrical``). Each still fails as its row
says:

::

   fail hold/func/SS: -0.19855 ns (at least 0), scan_in[2] to u_west/scan_in[2]; 294 of 530 endpoints miss
   fail hold/func/FF: -0.14968 ns (at least 0), scan_in[2] to u_west/scan_in[2]; 294 of 530 endpoints miss
   fail output_setup/func/SS: -0.025993 ns (at least 0), u_east/stream_out_head[6] to stream_out_head[6]; 4 of 277 endpoints miss
   fail SS: 227 of 1520 loaded nets have no or partial parasitics (unrouted or open?): chain_data[0], ...
   fail drop/VDD: 1.5553 % (at most 1.2), 10.9 mV at u_east (371.576, 85.32)
   fail drop/VSS: 2.0247 % (at most 1.2), 14.2 mV at u_west (128.576, 85.32)

The worst hold endpoint is an outer input, and no setup miss is left between
the copies. The electrical failure of that run was round 7's unbuffered
``scan_mode``, which round 8 no longer has.

Not run
-------

- An uninterrupted ``make signoff`` with the fixes of 97bfe50. A second clean
  clone of 0e7ec53 was stopped during detailed routing once the block's
  sign-off showed the two failures, since it would have rebuilt the same
  database.
- The whole sign-off run, the own checks and the pair on the working run's
  database, and its GDS (the final report and GDS steps of the ``eco``
  variant ran, but no DRC or LVS).
- The pair's whole sign-off on round 8's views, and ``signoff run --release``.
