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
The same on ``signoff/fxc_pair_saturation.toml`` lock, design, bench, coverage
                                                and mutants pass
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
   gives every net guides, and the detailed router routes every net that
   has guides. Its track assignment took 322,216 vertical wires, the whole
   design; those runs were stopped.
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

Next
----

- Read the first pass's violation boxes against the new cells' places. The
  placement pulls each cone to the mean of its registers, so the copied
  carry logic of the bank additions crowds beside the northern banks: the
  1,578 new cells fall in 82 tiles of 10 x 10 um, and the densest holds 111
  of them (x 30 to 40 um, y 100 to 110 um), with 97 and 88 in the next two.
- Spread the new cells over wider filler runs (more padding, or a bound on
  new cells per row segment), so that their pins and the new nets find free
  tracks among the kept wires.
- Find why the router reports pins of old registers without an access
  point (two so far, one a pass) while its own pin access finds one for
  every pin, and free such pins in a new router session rather than a
  second call in the same one.
- Route the touched nets in a scratch session with every other net held as
  special wiring and splice the result back (the sign-off command's notes
  on ECOs), which keeps each router pass to the touched nets' area.

What was not run
----------------

No routed ECO database exists yet, so the swap ECO, finishing, the
configuration's whole sign-off run, the own checks on the ECO database, its
views, the pair on those views and a clean ``make signoff`` were not run.
