Release 1.1 from a clean checkout: one make signoff
===================================================

``make signoff`` ran once from a fresh clone of commit 7a80dfa, with an
empty build folder (a link to an empty folder under /var/cache), an empty
HOME and only the machine's tools on PATH (``env -i``). In one run it
rebuilt release 1.0 from committed files to its hand-off database, then
built release 1.1's ECO on that database, and ran both levels' sign-offs,
the own checks and the hand-off sets of both releases. It started at
02:10:24 UTC on the machine of fifteen cores that made run 15.

A first attempt
---------------

The same command ran first from a fresh clone of e6ea40a (started 00:14
UTC) and was stopped at 02:03 UTC. It showed two faults of the make file,
both of the way release 1.0's sign-offs had been put beside the ECO's chain
under an outer ``-j2``:

- ``signoff-base`` named the phony ``handoff`` target as its prerequisite,
  so the sub-make ran release 1.0's swap ECO and finishing a second time
  (01:39 to 01:46) while the ECO stage, which reads the same hand-off
  database, started (01:43). The ECO's reads came after the rewritten
  database was complete, and the rewritten DEF and netlist had the same
  checksums as those of this machine's earlier rebuild of release 1.0, but
  the order was luck. Commit de8b074: ``make signoff`` runs ``handoff`` once
  and then ``base-signoffs``, which leaves it out.
- The sub-make ``views pair-flow`` inherited the outer jobserver, so the
  pair's flow started beside the views and stopped on a Liberty view not
  yet written (``cannot read file .../fxc_ss.lib``). Commit 7a80dfa makes
  that line, and the ECO's ``sat-frozen-check sat-views sat-pair-flow``,
  run with ``-j1``, in order, as they ran when ``make signoff`` had no
  outer ``-j``.

Up to that point the first attempt had rebuilt release 1.0 with the same
placed and tree databases as round 9 and the run below (checksums below).
Nothing of it is used here.

Release 1.0, rebuilt
--------------------

================================ ========= ==============================================
Stage (threads)                  Wall time Result
================================ ========= ==============================================
Synthesis                        2.3 min   65,653 cells
Floorplan, macros, taps, grid    1.8 min
Placement (10)                   9.1 min   ``3_place.odb`` sha1 26304446..., as round 9
Clock tree (12)                  5.4 min   ``4_cts.odb`` sha1 35af272d..., as round 9
Global route (12)                7.4 min   no overflow
Detailed route (12)              51.2 min  23,666 violations after the first pass (as
                                           round 9), 0 at the end
Fill, final report, GDS          5.0 min
Swap ECO, hold check, finishing  6.7 min   one swap (rebuffer8106 to SLVT), setup
                                           -1.29 to +11.50 ps, hold +4.47 ps
================================ ========= ==============================================

The hand-off (``make handoff``) ended at 03:39, 88 min after the start.
Its ``6_final.def`` and ``6_final.v`` have the same checksums as those of
the earlier rebuild of release 1.0 on this machine (49a73b7), on which run
15 was made.

``signoff run signoff/fxc.toml -j 6`` (the own checks' faults planted)
then ran beside the ECO's chain and took 23 minutes:

::

   PASS  slack        42 of 42 items passed, 386 s
   PASS  bench        15 of 15 items passed, 514 s
   PASS  drc          3 of 3 items passed, 1300 s
   PASS  mutants      2 of 2 items passed, 1353 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       10 of 10 items passed, 383 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS fxc: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels

Round 9 counted 30 passed: there the lock check compared the sign-off
limits with the locked set beside the checkout. The fresh clone has no
such set beside it, so the check is not applicable there ("nothing was
compared"); run in the working checkout at 7a80dfa, whose sign-off files
are those of the clone, ``signoff run signoff/fxc.toml --only lock``
passes (3 of 3), as it does for ``fxc_saturation`` (2 of 2) and
``fxc_pair`` (3 of 3).

Every figure of sign-off's report equals round 9's:

=================================== ============= =============
Figure (sign-off's report)          Round 9       This run
=================================== ============= =============
Setup slack, func SS                +11.50 ps     +11.50 ps
Setup slack, shift SS               +1,846.5 ps   +1,846.5 ps
Hold slack, func FF                 +4.47 ps      +4.47 ps
Clock latency, core_clk at SS       290.6 ps      290.6 ps
Clock skew (core_clk)               44.5 ps       44.5 ps
Port skew                           22.4 ps       22.4 ps
Clock slew at the clock pins        38.6 ps       38.6 ps
Cell area                           10,633.8 um2  10,633.8 um2
Placed cells                        69,569        69,569
Wire length                         470,968 um    470,968 um
Power (TT, bench workload)          84.79 mW      84.79 mW
Static drop (VDD)                   0.553%        0.553% (3.87 mV)
Synthesized cells, logic cells      65,653,       65,653,
                                    61,221        61,221
Line and branch coverage            99.9%, 98.6%  99.9%, 98.6%
Mutants caught, all and control     29 of 30,     29 of 30,
                                    16 of 20      16 of 20
Timed endpoints                     52,504        52,504
=================================== ============= =============

Release 1.1's ECO
-----------------

================================ ========= ==============================================
Stage                            Wall time Result
================================ ========= ==============================================
Patched tree, synthesis          4.3 min   from 03:39, beside release 1.0's sign-offs
Plan, ECO to global route (8)    1.6 min   1,517 cells created (43 registers), 61 hold
                                           cells, 1,845 fillers removed
Detailed route (8)               29.4 min  router 23.2 min, passes 6,114 / 624 / 523 /
                                           37 / 0, as run 15; extraction, wire sort
Swap ECO, hold check, finishing  7.2 min   no swap needed: setup +10.48 ps, hold
                                           +5.85 ps on the flow's extraction
================================ ========= ==============================================

The router took 23 min 14 s against run 15's 17 min 41 s, on the same
eight threads, with release 1.0's sign-off running beside it. Its sort of
every net against release 1.0 is run 15's to the net: 68,060 nets with
their wires and patches, 6 patches, 295 kept nets moved, 1,417 changed and
1,578 new nets routed, 115 gone.

``signoff run signoff/fxc_saturation.toml -j 6`` then ran beside the own
checks:

::

   PASS  frozen       6 of 6 items passed, 192 s
   PASS  slack        42 of 42 items passed, 229 s
   PASS  bench        16 of 16 items passed, 445 s
   PASS  drc          3 of 3 items passed, 1143 s
   PASS  mutants      2 of 2 items passed, 1202 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS fxc_saturation: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

Its figures equal run 15's: setup +10.48 ps at SS, hold +5.26 ps at FF,
cell area 10,801.4 um2, 71,032 placed cells, 489,049 um of wire, 84.94 mW,
drop 0.582%, branches 99.3%, and the goals cells added 1,578 (at most
1,725), cells moved 0, nets rerouted 3,740 (at most 4,665). Lock is not
applicable in the clone for the reason above.

The pairs
---------

Each pair's sign-off ran with ``--record`` after its block's; both end
SIGNOFF OPEN with 24 checks passed (lock not applicable, as above), and
every failing item is under one of its four 'tool:' rows in
signoff/pending. Their figures equal round 9's (``fxc_pair``) and run 15's
(``fxc_pair_saturation``), and the recorded rows of runs/signoff.csv did
not change:

========================== ======================= =======================
Item (tool: row)           ``fxc_pair``            ``fxc_pair_saturation``
========================== ======================= =======================
Hold on outer inputs       -170.1 ps SS,           -170.9 ps SS,
                           -130.4 ps FF            -130.5 ps FF
Output setup, outer output -18.5 ps SS             -19.2 ps SS
Seam nets without wire     227                     227
Drop, point load           1.55% VDD, 2.02% VSS    1.55% VDD, 2.02% VSS
========================== ======================= =======================


Own checks
----------

``make routed-checks`` on release 1.0's hand-off and ``make
sat-routed-checks`` on the ECO database ran in the same ``make signoff``;
none failed (no ``FAIL`` line in the log).

============================== ============================== ==============================
Check                          Release 1.0                    Release 1.1
============================== ============================== ==============================
Scan shift, one copy           nine chains                    nine chains
Scan shift, two copies, either nine chains both ways          nine chains both ways
clock 30 ps late
Four-state, RTL and netlist    no unknown output              no unknown output (patched
                                                              RTL, ECO netlist)
Clock insertion, core_clk      268.3 to 314.4 ps, skew 46.1   270.5 to 315.6 ps, skew 45.2
Utilization at the start       53.6%                          53.6%
Stream latency                 3 a copy, 6 across the pair    3 a copy, 6 across the pair
Liberty against the block's    every arc within 10 ps         every arc within 10 ps
STA                            (largest 1.73 ps at SS)        (largest 1.73 ps at SS)
Flat timing, func and shift    met, either copy 30 ps apart   met, either copy 30 ps apart
Abutment                       227 seam pairs                 227 seam pairs
Pair-timing between copies     hold +89.0 ps FF,              hold +89.2 ps FF,
(worst, either copy late)      setup +256.7 ps SS             setup +253.1 ps SS
============================== ============================== ==============================

Both hand-off sets were built: build/handoff from release 1.0's hand-off
database, and build/handoff-saturation from the ECO's, whose manifest
names the four patches (``eco/saturation-spec.patch``,
``eco/saturation-model.patch``, ``eco/saturation-rtl.patch``,
``eco/saturation-bench.patch``).


Wall time
---------

``make signoff`` ended at 05:26:26 UTC with status 0: **3 h 16 min 2 s**
from the clean clone, 88 min of it for release 1.0's hand-off and 1 h 47
min for the ECO's chain, both releases' sign-offs, own checks and
hand-off sets side by side. Its largest process was the ECO's detailed
router, about 28.5 GB (the machine has 47 GB).


Release run of release 1.1
--------------------------

``signoff run signoff/fxc_saturation.toml --release -j 5 --out
build/signoff-release/fxc_saturation`` ran in the same clone, with the
same empty HOME, beside the end of ``make signoff`` once its sign-off of
the ECO had started (04:42 to 05:05 UTC, 23 min 26 s):

::

   PASS  frozen       6 of 6 items passed, 218 s
   PASS  slack        42 of 42 items passed, 400 s
   PASS  drc          3 of 3 items passed, 1336 s
   PASS  mutants      2 of 2 items passed, 1397 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS fxc_saturation: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

A first start of the same command at 04:22, set to wait for the ECO's
finishing, began before ``make signoff`` had written the patched copy's
design file and ended at once with an error on every check
(``there is no file build/eco/fxc.json``), no verdict. It was started again
at 04:42.

What was not run
----------------

The lock check in the clone (no locked set beside it); it passes in the
working checkout at the same commit. The pairs' 'tool:' rows stay open as
before: nothing in this run changes them.
