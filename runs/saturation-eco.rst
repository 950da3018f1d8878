Release 1.1: the saturation ECO, working runs
==============================================

Release 1.1 adds the accumulator saturation flags (*Markethill-FXC plan*,
section Release 1.1: saturation flags) as a functional ECO on the hand-off
database of release 1.0. The runs below used round 9's build, the clean
rebuild of release 1.0 (runs/round-9.rst), as the base: its eco variant is
the start database, its synthesis netlist the base netlist and its chain
record the base chains. Nothing of the base was rebuilt or changed.

Patched copy and bench
----------------------

``make sat-tree`` applies the four patches under eco/ to a copy of rtl/,
tb/, designs/, doc/, model/, tests/ and sim/ in build/eco/tree. The patched
bench has twelve runs, the new ``saturation`` run among them (the scenarios
are listed in the review table, CR-1 to CR-4).

=============================================== ===============================
Check on the patched copy                       Result
=============================================== ===============================
``signoff run signoff/fxc_saturation.toml``     lock, design, bench (16 of 16),
``--only lock,design,bench,coverage,mutants``   coverage and mutants pass; 29 of
                                                30 and 16 of 20 caught, the same
                                                five survivors as release 1.0
The same on                                     lock, design, bench, coverage
``signoff/fxc_pair_saturation.toml``            and mutants pass
``make sat-vectors``                            the patched generator writes the
                                                patched vectors again; 31 model
                                                tests pass
Patched bench on the release 1.0 RTL            every run fails on ``ID``; the
                                                ``saturation`` run fails all 8
                                                checks that expect a flag of 1
=============================================== ===============================

None of the 30 drawn mutants falls in the new logic, so the mutant figures
say nothing about it; the runs against the release 1.0 RTL, and with each
expected flag flipped (all 21 STATUS checks of the ``saturation`` run fail),
show that the new checks can fail.

Plan
----

``make sat-synth`` synthesizes the patched RTL with the base's synthesis
script into build/flow/fxc-saturation (4 minutes). Synthesis maps the whole
design afresh, so little of the unchanged logic keeps its structure: a
structural comparison of the two netlists found 7,577 register inputs that
differ, almost all of them equal logic mapped differently. ``plan.py``
therefore takes the registers that the patch changes by name (new registers,
and ``access_rdata`` bits 0, 1 and 4, whose read values change with ``ID``
and ``STATUS``) and copies their fan-in cones from the patched netlist, down
to registers and ports. Where a cone net has the same structure as a base
net whose driver is still in the routed database, that driver is used.

::

   plan: 43 new registers, 3 changed register pins, 0 registers gone, 1474 new gates, 1517 new nets

ECO stage
---------

``make sat-eco`` runs flow/fxc/saturation/eco.tcl on eight threads on a copy
of the hand-off database in the ``saturation`` variant:

- The 1,517 cells are placed in filler next to what they connect to: 1,697
  filler cells are removed under them and the gaps beside them filled again
  (median distance to the target 0.87 um, largest 18.9 um). No other cell
  moves.
- The three changed registers take their new next state, and 115 cells that
  fed only the old one are swept.
- Each new register joins the leaf net of the nearest register under the same
  clock gate, and is stitched into the chain of the nearest chained register,
  ahead of it: chains 0 to 3 gain 17, 13, 12 and 1 flops.
- Hold at the new inputs and the scan inputs that the new registers now
  drive, estimated from the placement as the flow's repair after the tree
  does, is held to the flow's 11 ps margin: 61 delay cells (one each; the
  worst input before, ``u_drain.lane[2]/SI``, was at -30.5 ps).
  ``repair_design`` and ``repair_timing -setup`` on the new nets alone
  changed nothing.

Checks of the unrouted ECO database (its placement and netlist are those of
the routed one), with a scratch configuration that names it as files.odb:

==================== ===================================================
Check                Result
==================== ===================================================
equiv                PASS, 6 of 6: the ECO's netlist equals the patched
                     synthesis register by register (scan_en held at 0)
structure            PASS, 7 of 7
gatesim              PASS, 24 of 24: the patched bench's twelve runs on the
                     patched synthesis and on the ECO's netlist
frozen               PASS, 6 of 6: pins, pin order and outline unchanged;
                     placement allows the 115 swept cells and clock tree
                     the 43 new sinks under ``except``
goals (frozen only)  cells_added 1,578, cells_moved 0, cells_removed 115
==================== ===================================================

The frozen check leaves physical-only cells out, so the filler removed under
new cells counts neither as removed nor as moved, and needs no entry.

Routing
-------

Routing is where the stage stands. What was seen, in order:

1. The global router's incremental start, on a database read from disk,
   gives every net guides, and the detailed router's track assignment then
   took 322,216 vertical wires, the whole design; those runs were stopped,
   taken as full reroutes. (The router probe below shows that the router
   keeps the wires of routed nets that have guides, so this reading was
   wrong.)
2. With the guides of the untouched nets cleared, track assignment takes
   about 20,000 vertical wires, those of the nets that the ECO touched.
3. Every run so far reported ``[ERROR DRT-1231] Pin
   u_fft.exponent_imag[1][3]$_DFF_P_/SE does not have access point`` at the
   start of the first pass, a pin of an old register on an old
   scan-enable net. The router's own pin access (``pin_access``, run
   before routing) finds an access point for every pin
   (``#stdCellPinNoAp = 0``), and no new cell lies within 3 um of that
   register. A call of ``pin_access`` also leaves the database without a
   wire (69,875 wired nets before, 0 after), so the stage no longer calls
   it.
4. The last run (from commit 5bbedb4 with cd93640) keeps the wires of the
   nets that only gain pins, destroys those of the 1,417 nets that lose a
   pin or a cell, and frees the reported pin before routing: its cell's
   nets and those of the 16 cells beside it lose their wires too. It routes
   2,995 nets with 68,338 left alone, and DRT-1231 is gone.

Its passes on eight threads, against round 9's full route (twelve threads,
runs/round-9.rst):

============ ======================== ===============================
Pass         ECO route                Round 9, full route
============ ======================== ===============================
0            7,479 violations, 44 min 23,666 violations, 27 min
1            1,728 violations, 45 min 2,893 violations, 45 min
2 to 7                                1,891, 71, 10, 10, 2 and 0
============ ======================== ===============================

Wire length after pass 0 is 484,457 um and after pass 1 484,096 um,
against 470,968 um for the whole of round 9.

Pass 2 reported ``[ERROR DRT-1231] Pin active_channel[53]$_SDFF_PN0_/D does
not have access point``, again a pin of an old register, and the router
stopped with it after the pass (18 min 51 s for the call). The stage freed
that pin (the nets of 24 cells around it lost their wires), marked their
nets for the global router and called the router again in the same session.
That call ran passes 0 to 64 on 25,728 um of wire in 12 min 36 s, ended with
the same 1,728 violations, and left nets unrouted; the stage stopped with
``ECO: routing left unrouted nets`` after 2 h 12 min, and no database was
written.

::

   [INFO DRT-0199]   Number of violations = 7479.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   Metal Spacing      351    824      0    295      0     58      0     19      0     15      0      0
   Short                0   1119     46    729      4    305     16     55      0    114     21      0
   eolKeepOut           0   1101      0    373      0    257      0     18      0     45      0      0

The wire length grows by the new nets' share and the router kept the other
nets' wires, so the design was not routed again. But the touched nets meet
the kept wires in 7,479 places after the first pass, mostly shorts and
spacing on M2 and M3, and every pass covers the whole die, so a pass takes as
long as a pass of the full route. After pass 1, 347 of the 1,728 are M1
spacing, which the router had not reduced (351 after pass 0). If the route
converges like round 9's, it needs about as many passes, so the stage is as
long as a full route of the block, which is not what an ECO of this size
may cost.

Router probe
------------

Why the kept wires met the new ones so often was found on the flow's example
design rather than on the block (``make sat-router-probe``,
flow/fxc/saturation/probe): its routed database gets a buffer in 18 nets,
the 22 nets whose pins changed lose their wires, and the router runs twice,
once with the guides of every net and once with only those of the changed
nets, as the ECO stage had it (variants ``keep`` and ``clear`` of the probe
script).

=================================== ===================== =====================
Probe                               Every net's guides    Changed nets' guides
=================================== ===================== =====================
Violations at the end               0 (4 passes)          5 (12 passes)
Router time                         36 s                  337 s
Nets with other wires than before   22 (the 18 changed    20
                                    nets and 4 beside
                                    them)
=================================== ===================== =====================

A third variant (``gain``) gives 18 routed nets one more pin each, a new
buffer's input, and keeps their wires: the router connected them, every net
was routed (``design_is_routed``), no violation was left after 4 passes (47
s), and 25 nets had other wires than before, the 18 and 7 beside them. The
stage still destroys the wires of nets that only gain pins; keeping them is
the next thing to try against the pins without an access point (below),
which were all on changed scan-enable nets or a changed data net.

With guides, a routed net keeps its wires unless a new wire needs its
track, and then the router moves it; a net without guides cannot move, so a
new wire that meets it stays in violation. (The probe compares routes
without their patches; on the block, the patches were lost after the
router, in the stage's extraction: section Patches and the extraction.) That is what the block's route showed
(shorts and spacing on M2 and M3 that the passes did not reduce), and the
pins that the router reported without an access point were likely pins whose
every access point a kept, immovable wire covered. Clearing the untouched
nets' guides was therefore the fault, not the size of the change. The stage
now keeps every net's guides, destroys the wires of every net whose pins
changed (also those that only gain pins), and frees no pin ahead of routing.

Base rebuild
------------

The build folder of round 9 was gone on this machine, so release 1.0 was
rebuilt first from an empty build folder at commit 49a73b7, whose base files
(rtl/, tb/, designs/, constraints/, flow/fxc/ outside flow/fxc/saturation/,
and the make files the base reads) are those of release 1.0; the later
commits of this record change only the ECO stage and its records.

================================================ ===============================
Step                                             Result
================================================ ===============================
``make handoff`` (placement on 10 threads, the   86 min 8 s; detailed route 47
rest on 12)                                      min 44 s, 23,666 violations
                                                 after pass 0 as in round 9; the
                                                 swap ECO made round 9's one
                                                 swap (setup -1.29 to +11.50 ps)
``make views pair-flow``                         13 min 20 s
``make -k -j3 signoff-pair``                     61 min 48 s, every step passed
``routed-checks handoff-set``                    its make target
``fxc`` sign-off (signoff 1.6d)                  SIGNOFF PASS, 30 checks, record
                                                 20 of 20: setup +11.50 ps, hold
                                                 +4.47 ps, 10,633.8 um2,
                                                 470,968 um, 84.79 mW, 0.553%,
                                                 round 9's figures
``fxc_pair`` sign-off (``--record``)             SIGNOFF OPEN, 25 passed; open
                                                 only under its four 'tool:'
                                                 rows (ir, parasitics, slack),
                                                 with round 9's figures
================================================ ===============================

The pair's 'tool:' rows were tried again with signoff 1.6d (the same version
as in round 9) and stand as they were.

Routing with every net's guides
-------------------------------

The runs below used a rebuild of release 1.0 from an empty build folder on
this machine (section Base rebuild) and the committed ECO stage; the router
ran on eight threads with nothing else of size beside it unless noted.

=== ================================ ====================== ============================
Run Stage as committed               Passes                 Result
=== ================================ ====================== ============================
12  6a9a318: every net keeps its     pass 0: 25,499         stopped by hand after
    guides, every changed net loses  violations in 17 min   pass 0
    its wires; spread placement      51 s (second call of
                                     the router in the
                                     session)
13  the same, route in sessions of   pass 0: 7,114 (19 min, stopped by hand at
    their own (eco.tcl ends at the   base sign-off beside   pass 2's DRT-1231
    global route)                    it), pass 1: 1,611
14  aba581f: kept nets route         attempt 1: pass 0      0 violations, 0 antenna
    without the tree's non-default   6,067, pass 1 589,     violations; router call
    rule                             then DRT-1231 on two   21 min 1 s
                                     more pins; attempt 2:
                                     6,159, 596, 545, 16, 0
=== ================================ ====================== ============================

What each run showed:

- Run 12's first call of the router stopped four minutes into pass 0 on
  DRT-1231 at ``u_fft.exponent_imag[1][3]$_DFF_P_/SE``; the stage freed it
  and called the router again in the same session, and that call's first
  pass ended with 25,499 violations, more than round 9's full route. A
  second call in one session is not a clean start, so the route now runs in
  a session of its own from 6_0_sat_grt.odb, and a pin that stops it is
  recorded and freed by the next attempt (``make sat-route``).
- Run 13's second pass had 1,611 violations, and sorting them by the nets
  they name (the ECO's list of changed nets, results/.../sat_touched.txt)
  showed 900 between VDD or VSS and a clock net that the ECO did not touch:
  516 on M2 and 284 on M1, plus 83 between such a clock net and another
  kept net. All 331 nets with the tree's non-default rule (double spacing
  on M1 to M3) are kept nets. The router routes such nets clear of the
  rails except where a wire enters a pin, but holds a kept wire read from
  the database to the rule everywhere, and cannot mend what it did not
  draw. Route.tcl now takes the rule off the kept nets while the router
  runs and gives it back afterwards; their wires already meet it.
- Run 14 routed clean. The first attempt met DRT-1231 at the start of pass
  2 on two more pins of old registers on changed scan-enable nets
  (``u_drain.g_slot[1].data[52]$_DFF_P_/SE`` and
  ``g_pair[2].u_accum.merge_data[11]$_DFF_P_/SE``); the second attempt
  freed all four recorded pins (the nets of 17 to 27 cells around each lose
  their wires: 3,073 nets routed in all) and converged.

Run 14's second attempt, against round 9's full route (twelve threads,
runs/round-9.rst) and this machine's rebuild of it (twelve threads):

============ ============================ =================================
Pass         ECO route (8 threads)        Full route of the base
============ ============================ =================================
0            6,159 violations, 9 min 10 s 23,666 violations
1            596, 8 min 38 s              2,893
2            545, 1 min 45 s              1,891
3            16, 1 min 8 s                71
4            0, 17 s                      10, 10, 2 and 0 in passes 4 to 7
Whole call   21 min 1 s                   137.9 min (round 9); 45 min 14 s
                                          (this machine's rebuild)
============ ============================ =================================

Total wire length after the ECO route is 489,119 um, 18,151 um over release
1.0's 470,968 um. The route log is
build/flow/fxc/logs/asap7/fxc/saturation/6_0_sat_route_2.log; an excerpt is
in runs/saturation-route.txt. After the route, with the stage's own
extraction: setup +10.66 ps, hold +0.94 ps, no slew or capacitance
violation, no antenna violation. The swap ECO (``make sat-finish``) found no
endpoint under its 1 ps targets and passed the database on unchanged
(setup +10.66 ps, hold +5.57 ps at the fast corner alone), and the flow
wrote the final report and GDS.

First sign-off run of the routed ECO
------------------------------------

``signoff run signoff/fxc_saturation.toml -j 6`` (``make signoff-sat``) on
run 14's database took 21 min 50 s and ended SIGNOFF FAIL with 24 checks
passed (excerpt: runs/saturation-signoff-1.txt). Passed: lock, design,
bench (16 of 16), coverage, mutants, rtl, equiv (against the patched
synthesis), gatesim (24 of 24), structure, frozen, slack (setup +10.67 ps,
hold +5.57 ps), corners, clocks, sdc, constrained, exceptions, crossings,
parasitics, power (84.94 mW), ir (0.582%), grid, size, placement, macros.

================= =================================================================
Failed            What it showed, and its cause
================= =================================================================
goals             ``nets_rerouted`` 48,348 against at most 4,665. ``cells_added``
                  1,578 (at most 1,725) and ``cells_moved`` 0 pass. Read on net
                  ``_000021_``, which the ECO did not touch: its segments and
                  vias in the final DEF are release 1.0's, written as one path
                  instead of separate statements, but its three M2 patches
                  (``RECT ( -23 -9 0 9 )`` at each pin's stacked via) are gone.
                  This record first put that on the router; the cause was the
                  stage's extraction ahead of writing the database (section
                  Patches and the extraction).
routing, drc      Minimum area on M2 (23,143) and V1 enclosure by M2 (22,370):
                  the lost patches, one at each pin's via. Corner spacing on M2
                  to M6, and the deck's FIN.W.2, M2.S.6, M3.S.6 and V1.S.3, which
                  stock blocks do not break; and 7 shapes on M2 of the database
                  are missing from the GDS, each a 3 nm stub with no extension
                  that the re-encoded wire joined to a path. The router's own
                  check reported 0 violations. None of these came back once the
                  database kept its patches (next section).
electrical        ``core_rst_n`` met a new gate with no buffer: the plan wired
                  the port itself. Fixed in the stage (6259c4d): a new cell takes
                  an input port through the flow's input buffer.
lvs               ``wells``: an n-well without a tap at 38.421, 110.43 um, where
                  the sites of swept cells were left empty; and ``gds/wires``
                  (above). The stage now fills the swept sites (6259c4d; 394
                  filler cells in a stage run that was stopped before routing).
record            runs/signoff.csv has no row for ``fxc_saturation``; a row is
                  written only by a passing run with ``--record``.
================= =================================================================

The views, the pair on them, the own checks on the ECO database and the
hand-off set were not run on this database, since it is not the ECO's
result. A second ECO run with the two fixes was started and stopped before
routing, as its route would have lost the same patches.

Patches and the extraction
--------------------------

The fault was not the router. ``extract_parasitics`` re-encodes every wire
of the database in memory and drops its patches, and route.tcl wrote
6_0_sat.odb after its extraction. What was run to find it:

- wire_diff.py (flow/fxc/saturation/) sorts the nets of two DEFs by their
  routing: wire runs merged per layer and track, vias, and patches. On run
  14's sign-off DEFs (release 1.0's hand-off database against the ECO's) it
  found 23,201 nets the same, 44,865 that differ only in their patches, 295
  untouched nets moved, 1,416 changed nets and 1,578 new ones; the final DEF
  held no patch at all, new nets included.
- The database after the ECO's global route (6_0_sat_grt.odb) held 114,020
  patches. The router probe's design, taken through the same steps and the
  router with route.tcl's arguments, kept its patches (507 before, 542
  after), also when started from the flow's final database.
- The router on 6_0_sat_grt.odb alone (the four known pins freed, two
  passes, no extraction, eight threads, 39 min) wrote 122,856 patches, and
  against release 1.0 only 64 untouched nets moved and 9 changed only their
  patches.
- On the probe's routed design, ``extract_parasitics`` alone took the
  patches from 507 to 0.

route.tcl now writes the database before the extraction (37a4e55), and
prints wire_diff.py's sorting of the nets against release 1.0 in its log;
``tests/own/wire_diff_cases.py`` runs the sorter on small DEFs in
tests/cases/wire_diff, one net of each class, and sees it fail on a DEF with
a token that it cannot read (a CI step).

Run 15
------

Run 15 is the stage of commit 6259c4d (a new cell takes an input port
through its buffer, swept sites are filled, the four known pins freed ahead)
with route.tcl of 37a4e55, on this machine's rebuild of release 1.0.
``make sat-eco`` had written 6_0_sat_grt.odb before the fix; ``make
sat-route`` and ``make sat-finish`` ran on it (excerpt:
runs/saturation-route.txt).

============ ============================ ============================
Pass         Run 15 (8 threads)           Run 14 (8 threads)
============ ============================ ============================
0            6,114 violations, 7 min 36 s 6,159, 9 min 10 s
1            624, 7 min 43 s              596, 8 min 38 s
2            523, 1 min 22 s              545, 1 min 45 s
3            37, 49 s                     16, 1 min 8 s
4            0, 9 s                       0, 17 s
Whole call   17 min 41 s                  21 min 1 s
============ ============================ ============================

The router routed the 3,073 nets without wires and redrew no other part of
the design: against release 1.0, 68,060 nets keep their wires and patches,
6 kept nets changed only patches, 295 kept nets moved (the 78 nets of the
cells around the four freed pins lost their wires ahead of the route and
fall in this class or among the unchanged), 1,417 changed nets and
1,578 new nets were routed, and 115 nets went with the swept cells. Wire
length 489,049 um (release 1.0: 470,968 um); setup +10.48 ps and hold +0.80
ps on the stage's extraction with both corners loaded, 0 router and antenna
violations, 122,900 patches in the final DEF. The swap ECO found no endpoint
under its targets (hold +5.85 ps at the fast corner alone) and the flow
wrote the final report and GDS (6 min 54 s).

Pictures of run 15 (``make sat-images``): runs/fxc-saturation-layout.png,
the routed block as the flow draws it, and runs/fxc-saturation-cells.png,
the 1,578 new cells on the block's outline.

Sign-off of run 15
------------------

``make signoff-sat`` (``signoff run signoff/fxc_saturation.toml -j 6``) on
run 15's database: SIGNOFF FAIL with 29 checks passed, only ``record``
failing (no row yet), in 14 min 33 s. Then with ``--record`` (``make -k -j3
signoff-sat-pair sat-routed-checks sat-handoff-set
SAT_SIGNOFF_ARGS=--record``): **SIGNOFF PASS** ``fxc_saturation``, 29
checks passed, ``record`` not applicable in the run that writes the row
(runs/signoff.csv; excerpt: runs/saturation-signoff-2.txt).

==================== ==========================================================
Figure               Run 15 (release 1.0, round 9)
==================== ==========================================================
goals                cells_added 1,578 (at most 1,725), cells_moved 0 (at most
                     0), nets_rerouted 3,740 (at most 4,665)
frozen               pins, pin order, outline, placement and clock tree: 0
                     changes beyond the 115 removed cells and 43 new registers
                     listed under except; 115 cells removed, 0 resized
setup, SS            +10.48 ps (+11.50 ps)
hold, FF             +5.26 ps (+4.47 ps)
cell area            10,801.4 um2 (10,633.8 um2)
wire length          489,049 um (470,968 um)
power                84.94 mW (84.79 mW)
IR drop              0.582% (0.553%)
DRC, LVS, routing    pass; 0 deck violations, 0 router violations
equiv                pass, against the patched copy's synthesis
bench, gatesim       16 of 16, 24 of 24
mutants, coverage    96.7% of mutants, 99.9% of lines, 99.3% of branches
==================== ==========================================================

The pair on run 15's views (``signoff run signoff/fxc_pair_saturation.toml
-j 4 --record``, after the block's run, 53 min 14 s for the three make
targets side by side): SIGNOFF OPEN with 25 checks passed, open only under
its four 'tool:' rows, whose figures are release 1.0's pair's to within
1 ps: hold -170.9 ps at SS (-130.5 ps at FF) on ``scan_in[2]``, output
setup -19.2 ps on ``u_east/stream_out_head[6]``, 227 seam nets without
wire, drop 1.55% and 2.02% under the point load.

Release run: ``signoff run signoff/fxc_saturation.toml --release -j 5``
on the same database ended **SIGNOFF PASS** with 30 checks, record 20 of
20, in 22 min 59 s (runs/saturation-release.txt).

Own checks on the ECO database
------------------------------

``make sat-routed-checks`` on run 15 (34 min 18 s, beside the release
run; the first attempt inside the recorded run had run the four-state bench
of release 1.0, which failed on ``ID`` as it should, and the bench patch now
carries the four-state bench's ID):

============================== ===============================================
Check                          Result
============================== ===============================================
Scan shift                     all nine chains on one copy, and on two copies
                               with either copy's clock 30 ps late
Four-state                     the patched RTL and the ECO's netlist: no
                               unknown output
Liberty against STA            every arc within 10 ps at SS, TT and FF; the
                               largest difference 1.73 ps (clock-to-output of
                               ``chain_out_data[41]`` at SS)
Clock insertion                ``core_clk`` 270.5 to 315.6 ps over 12,350
                               flops (cap 350 ps), ``apb_clk`` 111.3 to 116.4
                               ps, ports 272.9 to 309.7 ps
Utilization, SLVT share,       pass (53.6%, 2.9%, 3 cycles in each copy)
stream latency
Flat timing of the pair        setup and hold met in both modes at SS and FF
                               with ``core_clk`` 30 ps apart either way
Abutment                       227 seam pairs meet, pin order agrees with the
                               LEF
``make pair-timing``           every path between the copies met: worst hold
                               +89.2 ps at FF, worst setup +253.1 ps at SS,
                               with either copy late
============================== ===============================================

Hand-off set of release 1.1: ``make sat-handoff-set`` at 177e542 wrote
build/handoff-saturation from run 15's database and views; its manifest,
which names the four patches and the make target of each file, is in
runs/saturation-handoff.txt.

ECO rebuilt from a clean checkout
---------------------------------

A fresh clone of d4454f8, with a build folder that held only release 1.0's
flow results from this machine's rebuild (build/flow/fxc, the base and
``eco`` variants copied with their dates, the ECO's variant left out), ran
``make sat-signoff`` with an empty HOME and only the machine's tools on
PATH: the patched copy's synthesis, the ECO stage, its route and finishing,
the check of the committed ``[frozen]`` table, the views, the pair's flow,
both sign-offs, the own checks and the hand-off set, in 95 min 4 s beside
the release run and the own checks of the working build.

- The route repeated run 15 pass for pass (6,114, 624, 523, 37 and 0
  violations), and the nets sorted the same way (68,060 the same, 295 kept
  nets moved, 1,417 changed, 1,578 new).
- ``fxc_saturation``: SIGNOFF PASS, 29 checks, record 20 of 20 against the
  row written from run 15 (setup +10.48 ps, hold +5.26 ps, nets rerouted
  3,740); ``lock`` not applicable, as the clone has no lock beside it.
- ``fxc_pair_saturation``: SIGNOFF OPEN, 24 passed, open only under its four
  'tool:' rows (``lock`` not applicable).
- Every own check of ``make sat-routed-checks`` passed.
- The hand-off set's LEF, Liberty views, netlists, SDC, pin order, model and
  generator have the working build's checksums; the SPEF differs only in
  its date line, and the GDS in its header, with the same shapes on every
  layer (read with klayout's Python module).

What was not run
----------------

Nothing of this record's list is left: the single ``make signoff`` from a
clean checkout through the base and the ECO, which had not been run when
run 15 was recorded, ran at 7a80dfa in 3 h 16 min and is recorded in
runs/release-1.1-signoff.rst.
