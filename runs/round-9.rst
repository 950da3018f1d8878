fxc, round 9 (clean rebuild for release 1.0)
=============================================

Round 9 is the flow of round 8 with the fixes of its working run: every
register left on a clock trunk net gets a leaf buffer, the global-route
repair keeps a 35% slew margin, and the swap ECO repairs setup as well as
hold (runs/round-8.rst). ``make signoff`` ran once from a fresh clone of
commit 907d45b with an empty build folder (a link to an empty folder under
/var/cache), an empty HOME and only the machine's tools on PATH
(``env -i``). It started at 12:59 UTC.

A first clean run of the same commit, started on another machine, had
reached the ECO'd hand-off and its views when that machine was replaced; its
build folder was lost with it, and nothing of it is used here. Its placed
and tree databases had the same checksums as this run's (below).

Stages
------

The machine of this run has fifteen cores at 2.0 GHz. Its stages took 1.3 to
2.1 times as long as round 8's.

==================== ============ ============ =========== ============
Stage                Setup (ps)   Hold (ps)    Hold bufs   Time
==================== ============ ============ =========== ============
Synthesis            n/a          n/a          n/a         3.5 min
Floorplan and grid   n/a          n/a          n/a         3 min
Placement (10 thr.)  +30.5        n/a          n/a         18 min
Clock tree (12 thr.) +31.7        +11.0        128         10.6 min
Global route         +33.0        +11.0        314 (1)     15.5 min
Detailed route       -1.29 (2)    +4.47 (2)    n/a         137.9 min
Final report, GDS    n/a          n/a          n/a         9 min
Swap ECO             +11.50 (2)   +4.47 (2)    n/a         13 min
==================== ============ ============ =========== ============

\(1) Hold buffers of the global-route stage's count, which includes the
tree's.

\(2) In the ECO's session on the routed SPEF (both corners loaded,
``scan_en`` free, port margins off).

The placed database (``3_place.odb``, sha1 26304446...) and the tree's
(``4_cts.odb``, sha1 35af272d...) equal the working run's of round 8 byte for
byte, at the same thread counts. The tree put every flop at 283.3 to
330.6 ps (skew 47.2 ps) and the 531 port registers at 284.0 to 319.1 ps.
Global route cleared its overflow; detailed route ended with no violation
and 470,967 um of wire.

The swap ECO
------------

::

   ECO before: setup worst slack -1.29 ps, total negative slack -1.29 ps, 1 violating endpoints
   ECO before: hold worst slack 4.47 ps, total negative slack 0.00 ps, 0 violating endpoints
   ECO before: 0 slew and 0 capacitance violations
   ECO: 0 hold endpoints under the 1 ps target
   ECO: 1 setup endpoints under the 1 ps target
   ECO swap: rebuffer8106 BUFx2_ASAP7_75t_L -> BUFx2_ASAP7_75t_SL (setup), u_fft.input_real[0][11]$_DFF_P_/D setup -1.29 -> 11.50 ps
   ECO after: setup worst slack 11.50 ps, total negative slack 0.00 ps, 0 violating endpoints
   ECO after: hold worst slack 4.47 ps, total negative slack 0.00 ps, 0 violating endpoints
   Hold check: no register endpoint under the 1 ps target

The ECO found the same endpoint and made the same swap as on the working run
of round 8, by query from the timer.

Sign-off of round 9
-------------------

``make signoff`` then built the views and the pair's flow on them, and ran
side by side the block's ``signoff run signoff/fxc.toml -j 6`` (the own
checks' faults planted), the own checks and the hand-off set. The block's
run took 53 minutes:

::

   PASS  slack        42 of 42 items passed, 558 s
   PASS  electrical   13 of 13 items passed, 555 s
   PASS  clocks       16 of 16 items passed, 1703 s
   PASS  drc          3 of 3 items passed, 2634 s
   PASS  mutants      2 of 2 items passed, 2676 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       10 of 10 items passed, 698 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS fxc: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Every one of its thirty checks passed (the lines above are a selection); the
four not applicable are a frozen layout, the kit's antenna rules (it has
none), committed views (none is committed) and hardened blocks inside the
block (none). The deck ran on 77 of the die's 384 windows, which sign-off
draws. The record check found every main figure within its tolerance of
runs/signoff.csv, whose ``fxc`` rows are round 6's.

=================================== ============= =============
Figure (sign-off's report)          Round 6 (E2)  Round 9
=================================== ============= =============
Setup slack, func SS                +18.77 ps     +11.50 ps
Hold slack, func FF                 +0.29 ps      +4.47 ps
Clock latency, core_clk at SS       n/r           290.6 ps
Clock skew (core_clk)               n/r           44.5 ps
Port skew                           n/r           22.4 ps
Clock slew at the clock pins        37.1 ps       38.6 ps
Cell area                           10,447.5 um2  10,633.8 um2
Placed cells                        n/r           69,569
Wire length                         467,952 um    470,968 um
Power (TT, bench workload)          84.73 mW      84.79 mW
Static drop (VDD)                   0.44%         0.55% (3.87 mV)
Synthesized cells, logic cells      65,653        65,653, 61,221
Line and branch coverage            99.9%, 98.6%  99.9%, 98.6%
Mutants caught, all and control     29 of 30,     29 of 30
                                    16 of 20      (96.7%), 16 of
                                                  20 (80%)
Timed endpoints                     52,504        52,504
=================================== ============= =============

The five surviving mutants are those of runs/mutants.rst (8, 90, 95, 100,
102). Cell area is 1.8% over round 6's, within the 2% of the record.

Own checks
----------

``make routed-checks`` in the same ``make signoff``, on the hand-off:

============================== ========================================================== ======
Check                          Result on round 9                                          Status
============================== ========================================================== ======
Scan shift, one copy           nine chains, routed netlist, every flop at 16 cycles       pass
Scan shift, two copies         nine chains with either copy 30 ps late                    pass
Four-state                     RTL and routed netlist, no unknown output                  pass
Clock insertion and skew       core_clk 268.3 to 314.4 ps, skew 46.1 ps; 531 port         pass
                               registers 272.5 to 309.1 ps
Utilization at the start       53.6%                                                      pass
SLVT share                     3.0% of the cells, 5.3% of the cell area                   pass
Stream latency                 3 cycles a copy, 6 across the pair                         pass
Abutment of two copies' LEF    227 seam pairs, pin order agrees                           pass
Liberty against the block's    every one of 1,576 arcs within 1.73 ps at SS, 1.25 ps at   pass
STA                            TT, 1.00 ps at FF
Flat timing, func              either copy 30 ps early: setup +11.8 ps at SS, hold        pass
                               +4.5 ps at FF
Flat timing, shift             setup +1,805.8 ps at SS, hold +8.6 ps at FF                pass
============================== ========================================================== ======

The faults check planted each own check's bad input in a copy of the project
and saw all ten fail with the expected text.

The pair on the models
----------------------

``make pair-timing`` on the pair routed with round 9's views, each copy
30 ps late in turn (slack in ps, worst of the three cases):

====== ===== ========================== ========================== ===================
Corner Mode  West to east, setup / hold East to west, setup / hold All paths
====== ===== ========================== ========================== ===================
SS     func  +280.8 / +232.0            +256.7 / +345.6            -18.5 / -170.1
FF     func  +578.5 / +89.0             +534.9 / +175.4            +214.0 / -130.4
SS     shift +9,280.8 / +232.0          +9,256.7 / +345.6          +1,519.2 / -170.1
FF     shift +9,578.5 / +89.0           +9,534.9 / +175.4          +1,685.1 / -130.4
====== ===== ========================== ========================== ===================

Every path between the copies meets. The all-paths column is the pair's
outer ports, whose budgets count from the top's clock pin ('tool:' rows of
signoff/pending). The pair's own tree reaches ``u_west/core_clk`` at 71.5 to
81.7 ps and ``u_east/core_clk`` at 83.1 to 94.5 ps at SS (50.1 to 56.8 ps
and 61.7 to 69.7 ps at FF).

Hand-off set
------------

``make signoff`` wrote the hand-off set beside the sign-off run
(build/handoff, from the ``eco`` variant at commit 907d45b). Its manifest,
shortened:

::

   fxc hand-off set
   commit    907d45b2a1a77a59a48d6e65817fce70591291e0
   database  build/flow/fxc/results/asap7/fxc/eco/6_final.odb
   fxc.gds                101470138  c2086e35...  make handoff, build/flow/fxc/results/asap7/fxc/eco/6_final.gds
   fxc.lef                    93596  3e59470b...  make views-lef, build/views/fxc/fxc.lef
   fxc_ss.lib                446050  2f58d652...  make views-lib, build/views/fxc/fxc_ss.lib
   fxc_tt.lib                445553  24b6aac2...  make views-lib, build/views/fxc/fxc_tt.lib
   fxc_ff.lib                445257  d699f16c...  make views-lib, build/views/fxc/fxc_ff.lib
   fxc.v                    9134974  31232437...  make views-netlist, build/views/fxc/fxc.v
   fxc.spef               111345766  ac2fd386...  make views-spef, build/views/fxc/fxc.spef
   fxc.sdc                   237890  fcdf6865...  make views-sdc, build/views/fxc/fxc.sdc
   fxc.pins                   34160  a867bde9...  make views-pinorder, build/views/fxc/fxc.pins
   fxc_physical.v          18169263  2681381f...  make handoff-set, write_verilog -include_pwr_gnd of ...

The LEF has the same checksum as round 8's. The netlist without
physical-only cells holds 69,569 standard cells and the eight SRAMs.

The pair's sign-off
-------------------

``make signoff`` ran the pair's ``signoff run signoff/fxc_pair.toml -j 4
--record`` after the block's PASS. It failed ``crossings``, which no earlier
whole run of the pair had reached with the func-mode false paths of DR-23:

::

   FAIL  crossings    6 of 7 items passed, 130 s
         fail unlisted/func: 9 crossings with no [[crossing]] entry: scan_in[7] (asynchronous) to u_west.scan_in[7] (core_clk), scan_in[8] (asynchronous) to u_west.scan_in[8] (apb_clk). Mend the design, or list them ...

An input with a false path is asynchronous to that check, and the
functional mode declares the scan inputs' setup false. Commit 1337d74 lists
them as a crossing of scheme ``other`` in the functional mode, with the
reason that no scan flop takes them while ``scan_en`` is 0; it changes no
other file. That run was stopped, so ``make signoff`` ended with status 2 at
17:53 UTC after 4 h 54 min, with everything else done. The clone was brought
to 1337d74, ``--only crossings`` passed (8 of 8), and the pair's whole run
was started again in it at 17:55 UTC with eight jobs,
``signoff run signoff/fxc_pair.toml -j 8 --record``:

::

   OPEN  parasitics   0 of 3 items passed, 27 s
   OPEN  slack        17 of 24 items passed, 27 s
         fail output_setup/func/SS: -0.018523 ns (at least 0), u_east/stream_out_head[6] to stream_out_head[6]; 1 of 277 endpoints miss
         fail hold/func/SS: -0.1701 ns (at least 0), scan_in[2] to u_west/scan_in[2]; 294 of 530 endpoints miss
         fail hold/func/FF: -0.13043 ns (at least 0), scan_in[2] to u_west/scan_in[2]; 294 of 530 endpoints miss
   PASS  crossings    8 of 8 items passed, 94 s
   OPEN  ir           0 of 2 items passed, 1004 s
         fail drop/VDD: 1.5496 % (at most 1.2), 10.8 mV at u_east (371.576, 85.32)
         fail drop/VSS: 2.0171 % (at most 1.2), 14.1 mV at u_west (128.576, 85.32)
   PASS  mutants      2 of 2 items passed, 1270 s
   PASS  lvs          7 of 7 items passed, 1433 s
   PASS  drc          3 of 3 items passed, 2916 s
   PASS  levels       1 of 1 items passed, 0 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN fxc_pair (not signed off): 25 passed; open: ir, parasitics, slack; not applicable: frozen, antenna, rebuilt, goals, faults, record

It ended at 18:44 UTC after 49 minutes. Every item that failed lies under
one of the four 'tool:' rows of signoff/pending, each tried again here: the
outer inputs' hold and the outer output's setup count from the top's clock
pin, the 227 seam nets have no wire to extract, and the drop check hangs
each copy's power on one node. The hold figure is the same in the shift
mode and reads -141.1 ps at TT. Every path between the copies meets on the
models (above) and by flat timing. The five surviving mutants of the pair
are those of runs/mutants.rst (17, 20, 94, 99, 107). The record wrote the
pair's figures into runs/signoff.csv (timed endpoints 1,595, power
169.76 mW at TT, wire 11,175 um).

The three checks under those rows were run once more, one at a time with
``--only slack``, ``--only parasitics`` and ``--only ir`` and their own
``--out``, on the same views with the same signoff 1.6d, beside the release
run below. Each gave the same figures: hold -170.1 ps at SS, -141.1 ps at TT
and -130.4 ps at FF on ``scan_in[2]`` to ``u_west/scan_in[2]`` (294 of 530
endpoints), output setup -18.5 ps on ``u_east/stream_out_head[6]``, 227 of
1,520 loaded nets without parasitics, and drop 1.55% on VDD and 2.02% on VSS; each ended
SIGNOFF PARTIAL with its check open under its row.

``make pair-ir`` on round 9's pair (the drop script at the bump array, which
stands in for the drop row) read 0.148% on VDD and 0.215% on VSS on the
grid, 0.71% and 0.78% with the block's 0.56%, within the 1.2% budget.

Release run
-----------

A first ``signoff run signoff/fxc.toml --release -j 5`` ran in the same
checkout at 1337d74, beside the pair's run, from 17:55 UTC. Every check that
it reached passed (28), and it was stopped at 18:58 UTC while its faults
check was planting the own checks' bad inputs, before its record check, so it
gave no verdict.

The release run was then run again from the same build folder, in the same
checkout brought to d5ea7f6 (the commits after 1337d74 change records,
documents, signoff/pending's reasons for the pair and runs/signoff.csv's pair
rows, and no input of the block's checks)::

   env -i HOME=<empty folder> PATH=/usr/local/bin:/usr/bin:/bin LANG=C.UTF-8 \
     signoff run signoff/fxc.toml --release -j 8 --out build/signoff/fxc-release

It ran from 19:35 to 20:23 UTC (47.5 minutes) with nothing else beside it but
three short checks of the pair, and ended::

   PASS  slack        42 of 42 items passed, 350 s
   PASS  lvs          7 of 7 items passed, 548 s
   PASS  power        4 of 4 items passed, 1563 s
   PASS  ir           2 of 2 items passed, 1778 s
   PASS  drc          3 of 3 items passed, 2028 s
   PASS  mutants      2 of 2 items passed, 2069 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       10 of 10 items passed, 767 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS fxc: 30 passed; not applicable: frozen, antenna, rebuilt, levels

(excerpt; the other 20 checks passed too). Its report states ``release:
true`` and nothing left out, and its figures are those of the whole run
above: setup +11.497 ps at SS, hold +4.467 ps at FF, cell area 10,633.8 um2,
wire 470,968 um, 84.79 mW, drop 0.553%, mutants 29 of 30 and 16 of 20 with
survivors 8, 90, 95, 100 and 102 (runs/mutants.rst). The drc check ran the
deck on 77 of the die's 384 windows, the tool's own draw at its default seed.

Not run
-------

- A second uninterrupted ``make signoff``. The pair's sign-off of this one
  was stopped and run again after the crossing entry, as above.
- The drop at the chip's real bump array under sign-off's load model, and
  a chip-level grid change for it (runs/pair-drop-study.rst finds none that
  brings the figure under 1.2%).
- Any tool reading the hand-off set back other than the views' own checks.
