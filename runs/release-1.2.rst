Release 1.2: the update queue and soft clear mends, laid out anew
=================================================================

Release 1.2 is release 1.1's design with two RTL defects mended. Both mends
go in as patches under eco/ (``mend-rtl.patch``, with ``mend-bench.patch``
for their bench cases and ``mend-spec.patch`` for the documents), applied
after release 1.1's four patches to a copy of the sources
(``make r12-tree``). The copy was laid out by the base flow and its
scripts in a work folder of its own (``make r12-handoff``), rather than as
a second ECO on release 1.1's routed database: the new queue entries sit in
all three accumulators beside the banks, and a new layout repeats a flow
that has closed from a clean checkout before. It was laid out twice. The
first layout missed the starting utilization target; the second, whose
floorplan takes out the buffers of synthesis, is the one signed off and
handed off.

Defects and mends
-----------------

Update queue. Each accumulator queued bank updates in two entries and
nothing stopped an update that came while both were full. A zoomed slot
hands its bank three updates in consecutive cycles at its end (bin 14, the
coarse sum, bin 15), and the head cannot issue while the write stage
writes the same set. With one idle cycle between two zoomed bursts, bin
15's update arrived at a full queue in passes 0 and 3 of the second burst,
overwrote bin 14's entry at the head and wrapped the count, so bin 14's
product of that burst was lost in 12 words and no status bit showed it.

The queue now has three entries, as a shift register whose head is always
entry 0 (the bank address comes straight from a register, as before through
a two-way select). The drain's conflict check covers every occupied entry
behind the head, and an assertion fails on an update that arrives at a full
queue. ``scripts/update_queue.py`` explores every state that the queue and
its read-modify-write stages reach from empty when the scheduler's bursts
(coarse or zoomed, for either set, each starting in any cycle after the
last one's final step) arrive, at six and at eight lanes:

::

    $ make r12-queue
    python3 scripts/update_queue.py --depth 3 --wait 8
    PASS lanes 6: 45 states, 0 overflows, at most 3 of 3 entries, longest wait 8 of 8 cycles
    PASS lanes 8: 45 states, 0 overflows, at most 3 of 3 entries, longest wait 8 of 8 cycles
    ! python3 scripts/update_queue.py --depth 2 --wait 8 > /dev/null

With two entries the same search finds 4 overflowing transitions (the bad
input that the check is seen to fail on); with three, a write lands at most
8 cycles after its ``upd_valid``, which is what the scheduler's pending tail
(``TAIL_CYCLES``) allows, so the drain still reads no word before its last
update. The search models the scheduler's update pattern and the queue's
issue rule by hand from the RTL; it is not run on the RTL itself. The bench
runs every case with the RTL's overflow assertion in place.

Soft clear's first cycle. Ingest's stream stage registers (``middle_beat0``,
``middle_follows``) took the soft clear's reset, which is high in the
clear's first cycle, so a beat 0 in the west register in that cycle never
reached the middle stage, where owned bursts are judged, and an owned burst
there was neither taken nor counted in ``DROPS``. The two registers now take
the core reset alone. That beat 0 then meets ``clearing`` in the middle
stage and is dropped and counted. A boundary in the clear's first cycle is
still not acted on, and the parity still toggles.

Tests
-----

The bench cases were written from the specification by an author who did
not write the mends. Sign-off takes at most twelve bench runs, so
``zoom_rate`` and ``soft_clear`` each run the new case after a power-up of
its own.

- ``zoom_spacing``: two zoomed bursts of the zoomed channel in each of seven
  integrations, their beat 0s 205 (the second burst's slots one idle cycle
  after the first's), 204, 206, 203, 207, 120 and 304 cycles apart, each
  drain's 1,440 results checked against the model.
- ``clear_start``: finds the cycle W in which a write lands through the
  ports (a new early boundary wins over a write that clears
  ``STATUS.early_boundary`` in the same cycle), then writes CTRL = 0x3 and
  puts an owned beat 0 in the west register in W, W + 1 and W + 2, each
  from a fresh start; ``DROPS`` must read 0, 1 and 1, and a last drain
  checks the sums after the clears.

=================== ================================================== ============
Run                 Release 1.1's RTL                                  Release 1.2
=================== ================================================== ============
``zoom_spacing``    fails: 12 wrong words, bin 14 of baselines 0-5 and pass
                    18-23 in the 205 integration (tag b00e: re 14480,
                    expected 74128)
``clear_start``     fails: in the W + 1 case ``DROPS`` reads 0,        pass
                    expected 1
the other ten runs  pass                                               pass
=================== ================================================== ============

First layout
------------

``make handoff FXC_WORK=build/flow/fxc-r12 FXC_RTL_DIR=build/r12/tree/rtl``
ran at commit 396beae's sources (the tree's RTL is byte-equal to what
``make r12-tree`` writes at b8da09c and later, checked with ``diff -r``)
from 16:31 to 17:59 UTC, 88 min, on fifteen cores beside short runs, with
the base's thread counts (ten for placement, twelve after it). The flow and
its settings are release 1.0's, unchanged.

=============================== ========= ============ ============ ==========================
Stage (threads)                 Wall time Setup (ps)   Hold (ps)    Result
=============================== ========= ============ ============ ==========================
Synthesis                       1.9 min                             67,501 cells, 17,802 um2
Placement (10)                  9.0 min   +36.4                     
Clock tree (12)                 5.2 min   +32.5        +9.96        
Global route (12)               7.0 min   +24.2        +8.35        no overflow, 595,352 um
Detailed route (12)             49.9 min                            0 violations, 471,838 um
Final report, swap ECO, GDS     10 min    +31.78       +3.99        no swap needed
=============================== ========= ============ ============ ==========================

Setup and hold are the flow's own figures (setup at SS, hold at FF once
extracted). Against round 9 of release 1.0 the placement and tree are a few
ps worse at global route (+24.2 against +33.0) and detailed routing ends
31 ps better (+31.78 against -1.29 before its swap), so the swap ECO found
no endpoint under its 1 ps targets.

Clock skew
~~~~~~~~~~

The own clock check (``make check-clock`` in ``make r12-routed-checks``)
then failed on that database::

    clock       flops    min_ps    max_ps  skew_ps
    core_clk    12758     259.1     340.8     81.7
    FAIL: core_clk skew is 81.7 ps, limit 80 ps

Sign-off's own skew figure was 76.4 ps. The nine earliest flops
(259.1 to 264.2 ps) are pair 2's ``drain_addr`` and ``drain_set``
registers, behind their own clock gate with a branch of two levels; every
other flop is at 266.1 ps or later, and the latest three (340.7 to
340.8 ps) are chain input registers. The swap ECO now takes a list of clock
cells (``FXC_SWAP_CLOCK_SLOWER``) that get the next slower flavour of the
same outline before its hold and setup swaps; release 1.2 names the gate's
delay buffer and the branch's three buffers (SLVT to LVT).
``make r12-eco-swap`` ran it on the routed database: spread 266.1 to
340.8 ps (74.7 ps), setup and hold on the flow's extraction unchanged
(+31.78 and +3.99 ps), no endpoint under the ECO's targets, and the check
passes. The swap was tried first in a timing session of its own on the same
database and SPEF; an RVT version of the same swap stopped that session
with a crash in the master swap and was not pursued.

Starting utilization
--------------------

The own floorplan check then failed on the first layout (``make
check-utilization``, which reads the floorplan database of the run)::

    build/flow/fxc-r12/results/asap7/fxc/base/2_floorplan.odb:
      72409 standard cells, 10165 um2; macros 8895 um2
      cells and macros over the whole core: 54.3%
    FAIL utilization: utilization at the start is 54.3%, outside 52% to 54%

Release 1.0 started at 53.6% in the same outline. Of the 72,409 cells in
the floorplan, 4,575 (333.9 um2, 4,569 of them BUFx2) were buffers that
ABC's speed script (``buffer -c``) put in at synthesis for a fixed load
model. The flow's timing-driven global placement takes them out before it
places a single cell (``3_3_place_gp.log`` of the first layout)::

    [INFO RSZ-0026] Removed 4566 buffers.

and the resizer then buffers the placed design from its own wire loads. So
the floorplan held buffers that placement never sees, and the netlist that
placement starts from stood at 53.4%. Release 1.2's flow arguments now set
``REMOVE_ABC_BUFFERS = 1`` (mk/release12.mk), so that the floorplan step
takes them out (``[INFO RSZ-0026] Removed 4575 buffers.`` in
``2_1_floorplan.log``) and the check reads what placement starts from. The
flow skips its floorplan setup repair in that case, which it runs only on
the buffered netlist; in the first layout it found no setup violation and
changed nothing. Nothing else in the design, the constraints or the flow
changed, and the outline and pins are those of release 1.0.

Second layout
~~~~~~~~~~~~~

``make r12-handoff`` ran from 22:28 to 00:18 UTC, 110 min, alone on the
machine at the base's thread counts, with ``R12_CLOCK_SLOWER`` empty, on
the sources of commit f0a5b11 (the tree's RTL is byte-equal to that of the
first layout). The swap ECO found no endpoint under its 1 ps targets, and
the own clock check passed without a clock swap, so the committed list of
clock cells for the swap is now empty.

================================== ======================== ========================
Figure                             First layout             Second layout
================================== ======================== ========================
Floorplan cells                    72,409, 10,165 um2       67,834, 9,831 um2
Starting utilization               54.3% (FAIL)             53.4% (pass)
Design area after placement        18,981 um2               18,982 um2
Setup after placement              +36.4 ps                 -13.2 ps (3 endpoints)
Setup, hold after the tree         +32.46, +9.96 ps         +31.43, +9.99 ps
Tree's own window                  279.5 to 344.0 ps        280.6 to 331.6 ps
Global route                       +24.22, +8.35 ps,        +32.01, +10.64 ps,
                                   595,352 um               598,340 um
Detailed route (12 threads)        49.9 min, 0 violations,  63.2 min, 0 violations,
                                   471,838 um               471,705 um
Routed, flow's extraction          +31.78, +3.99 ps         +20.84, +3.28 ps
Own clock check                    skew 81.7 ps (FAIL),     skew 64.9 ps (pass)
                                   74.7 ps after the swap
================================== ======================== ========================

Setup is at SS and hold at FF. The placements differ from the start,
since the first global placement (ports free, before the chains are
stitched by location) now runs without the buffers. The three endpoints
under zero after placement are FFT input registers
(``u_fft.input_imag[0][15]`` at -13.25 ps), and the repair after the tree,
which both layouts run, closes them.
Both layouts reach the same design area once placed, so the change moved
no area out of the placed design. Scan chains are the same lengths (chains
0 to 7 of 1,594 or 1,595 flops, chain 8 of 53).

Clock slew
~~~~~~~~~~

The block's sign-off on the second layout (``make signoff-r12``) then
failed one check, with every other check passing::

    FAIL  clocks       14 of 16 items passed, 848 s
            fail slew/func/TT: 104.79 ps (at most 60), stream_out_head[14]$_DFF_P_/CLK; 4 of 12822 pins over

The leaf net ``clknet_4_9__leaf_u_stream.east_clk`` (150.8 um of wire)
runs from its BUFx16f at x = 155.8 um to six ``stream_out_head`` registers
at x = 172 to 175 um and to three more, bits 13 to 15, at x = 67 to 68 um,
which the placer put beside their data logic. Their clock pins saw 104.7 to
104.8 ps at TT, and they were the latest registers of the tree (331.1 ps
at SS in sign-off's timing). The fourth pin is pair 1's
``g_queue[1].entry_set`` at 62.9 ps, on a leaf whose other five registers
lie 43 um from the driver and it 76 um. The flow's repairs hold nets to
the Liberty's transition limits, which are far above sign-off's 60 ps at
clock pins at TT, so nothing in the flow flagged them. The first layout's clock nets passed the same check.

The fix is a clock split ECO on the swapped database
(``flow/fxc/eco_clock.tcl``, ``make eco-clock-split``, run by
``make r12-eco-swap`` and ``make r12-handoff`` through
``R12_CLOCK_SPLIT``): each named group leaves its leaf for a BUFx4f of its
own placed halfway between the leaf's driver and the group, every other
cell locked, and only the two leaf nets and the two new nets routed again.
Placed at the group itself, the buffer would have added its delay behind
the whole wire to registers already at 331 ps. ``make r12-eco-clock`` ran
it at 00:47 to 01:14 UTC with finishing (the stage 20.7 min on eight
threads, the router's first pass over the die most of it; the script as
committed at 6528549 differs from the run's copy only in the format of its
closing slew lines, which the run printed in the wrong unit)::

    ECO clock split: 3 registers of clknet_4_9__leaf_u_stream.east_clk onto fxc_clock_split_010814 (fxc_clock_split_010799) at 112.3965 23.31
    ECO clock split: 1 registers of clknet_4_7__leaf_g_pair\[1\].u_accum.g_queue\[1\].u_gate.gclk onto fxc_clock_split_110815 (fxc_clock_split_110800) at 130.7745 103.41
    ECO: 4 nets to route, 2 more lose their wires
    ECO: 0 DRC violations after detailed routing
    ECO after the clock split: setup worst slack 20.71 ps, total negative slack 0.00 ps, 0 violating endpoints

The second buffer was legalized 16 um west of its point, beside the
register file's halo. The clock pins then see 37.0 ps and 17.5 ps at SS in
the stage's own timing, and the routed wire went from 471,705 to
471,667 um. The stage's timing, with both corners in one
session, put hold at -5.39 ps on four input port paths (``scan_in[6]`` to
``u_fft.g_beat[5].data[96]``); ``make eco-hold-check`` on the result with
the fast corner alone, as sign-off times hold, found no register endpoint
under its 1 ps target and no port path under it. The own clock check then
read 267.2 to 336.0 ps, skew 68.8 ps, with bits 13 to 15 of
``stream_out_head`` the latest at 336.0 ps.

Sign-off runs
-------------

All on the second layout after the clock split, in this checkout with the
sources and sign-off configurations of commit f0a5b11 and the flow of
6528549, each run started by hand with the arguments that
``make r12-signoff`` gives it: the block's sign-off, then
``make r12-views`` and ``make r12-pair-flow``, then the pair's sign-off and
the own checks.

``signoff run signoff/fxc_r12.toml --record``: **SIGNOFF PASS**, 28
checks passed; not applicable: frozen (nothing frozen in a new layout),
antenna (the kit has no rules), rebuilt, levels, faults (none listed) and
record (the figures replace the first layout's in runs/signoff.csv).

======================== ================================= =================================
Figure                   First layout, after clock swap    Release 1.2 as handed off
======================== ================================= =================================
Setup, func, SS          +31.78 ps                         +20.71 ps
Output setup, shift, SS  +1,828.3 ps                       +1,839.7 ps
Hold, FF                 +3.99 ps                          +3.27 ps
Clock pins               spread 70.2 ps, port skew         spread 64.1 ps, port skew
                         42.6 ps, slew 59.0 ps at TT       38.9 ps, slew 58.1 ps at TT
Cells                    67,493 synthesized, 62,916        67,493 synthesized, 62,916
                         logic, 71,301 placed              logic, 71,064 placed
Cell area                10,916.6 um2                      10,900.4 um2
Wire                     471,838 um                        471,668 um
Power, TT                84.93 mW                          84.96 mW
IR drop                  0.595%                            0.434%
Bench                    16 of 16; burst 96 / 304, drain   the same
                         5,762 cycles
Coverage                 lines 99.9%, branches 99.3%       the same
Mutants                  28 of 30, 18 of 20                the same survivors
DRC, LVS                 pass (the deck on 77 of 384       pass (the same windows)
                         windows)
======================== ================================= =================================

``signoff run signoff/fxc_r12.toml --release --out
build/signoff/fxc_r12-release`` on the same database, started after the run
above: **SIGNOFF PASS**, 29 checks passed, release bars applied and nothing
left out; record 20 of 20 against the figures that the run above wrote,
faults not applicable (none listed).

The second layout's first sign-off, before the clock split, passed 27
checks with setup +20.85 ps and hold +3.28 ps, and failed only the clock
slew (section Clock slew). Of the first layout's runs, one ended SIGNOFF
FAIL on gatesim alone: two make runs started in parallel rebuilt the
patched copy under it, and its ``saturation`` run found no vector file. The
copy is now synchronized by content, so that a rebuild leaves unchanged
files as they are.

``signoff run signoff/fxc_pair_r12.toml --record`` after the block's:
SIGNOFF OPEN, 25 checks passed, every failure under one of the four 'tool:' rows listed for
it in signoff/pending, release 1.0's pair rows on these views (first
layout's figures in brackets): outer input hold -156.1 ps at SS and
-133.0 ps at FF on ``scan_in[6]`` to ``u_west/scan_in[6]`` (-166.6 and
-136.4 ps), outer output setup -13.4 ps at SS on
``u_east/stream_out_data[94]``, 7 of 277 endpoints (-5.5 ps), the 227 seam
nets without parasitics, and the point-load drop of 1.55% (VDD) and 2.02%
(VSS), as before. Bench 14 of 14, mutants 27 of 30 and 17 of 20 with the
same survivors, 170.10 mW. A first start of this run began before the
block's run had written its report, and its power, ir and levels checks
stopped on the missing file; the run above started after it. ``make
pair-timing`` and the flat timing below stand in for the timing rows,
``make check-abutment`` for the seam nets, and ``make pair-ir`` for the
drop: grid drop 0.148% (VDD) and 0.219% (VSS) at the bump array, which with
release 1.2's block drop of 0.434% gives 0.582% and 0.653% (the script adds
release 1.0's 0.56%: 0.708% and 0.779%), within the 1.2% budget. The pair's
survivors are 15 (``u_east.lane_saturated[5]`` stuck at 0 in the flag's
combining OR: the pair's bench has no run that clips a lane of the east
copy, so a better test is owed), 17, 20, 93 and 98 (release 1.0's pair
survivors 17, 20, 94 and 99, of the same kinds) and 106 (the pending tail
one cycle shorter, of the kind of release 1.0's 107: the last write still
lands the cycle before the drain can read the word).

Own checks (the steps of ``make r12-routed-checks`` and
``make pair-timing``, on the final database, views and pair):

========================== ================================================ ======
Check                      Result                                           Status
========================== ================================================ ======
Scan shift, one copy       chains 0-7 of 1,594 or 1,595 flops, chain 8 of   pass
                           53
Scan shift, two copies     all nine chains, either copy's clock 30 ps late  pass
Four-state                 patched RTL and routed netlist, no unknown       pass
                           output
Liberty against STA        every arc within 10 ps at SS, TT and FF (1.91,   pass
                           1.37 and 1.08 ps at most)
Clock insertion            267.2 to 336.0 ps, ports 268.4 to 336.0 ps,      pass
                           skew 68.8 ps
Starting utilization       53.4% against 53% +- 1                           pass
SLVT share                 3.2% of the cells                                pass
Stream latency             3 cycles a copy, 6 across the pair               pass
Flat timing, func          setup +7.5 ps at SS, hold +3.3 ps at FF          pass
Flat timing, shift         setup +1,785.9 ps, hold +11.8 ps                 pass
Abutment                   227 seam pairs meet                              pass
Pair on the views          func setup +256.0 ps at SS, hold +84.8 ps at     pass
                           FF; shift setup +9,256.0 ps, either copy 30 ps
                           late
Row bench                  5,894 cycles, 5,900 with upstream beats (RTL,    pass
                           run before the layouts)
========================== ================================================ ======

The hand-off set (``make r12-handoff-set``) was built again from the final
database and views in build/handoff-r12; its manifest names the seven
patches.

Mutants
~~~~~~~

Survivors of release 1.2's draw: 5 (``drain_conflict`` of pair 0 stuck at
0) and 109 (``merge_set == drn_set`` stuck at 1 in pair 2's
``drain_conflict``) are the drain's second guard, of the kind of release
1.0's 95 and 102: the drain asks for a word only when no pending burst can
still update it, and the pending tail covers the queue's longest wait of 8
cycles, so a request never meets an update of its own word. 8 (a clock
gate's test enable stuck at 1) and 90 (``last_multiply`` of lane 5 stuck
at 1) are release 1.0's survivors of the same names. No new test was
written for them, and no trace was taken with the mutants this time.

What was not run or not checked
-------------------------------

- The own checks' planted faults (``signoff/fxc.faults.toml``) are part of
  release 1.0's sign-off configuration and name its build folders. Release
  1.2's configuration lists none, so its ``faults`` check is N/A; the own
  checks themselves ran on release 1.2's database and views (above).
- No ``make signoff`` of release 1.2 has run as one command from a clean
  checkout; the stages ran one by one in this checkout.
- LANES = 8 was not simulated; the queue search covers it.
- A taken burst whose missing beat is in the west register in the clear's
  first cycle is cut by the clear and, as the interface states, not counted;
  no bench case checks it.
- ``DROPS`` write and a drop: the register file adds a drop one cycle after
  ingest judges it, so a write that lands in cycle L clears the drops judged
  up to L - 1, and a drop judged in L is counted after the write. The
  interface's row (section Where requests meet) said that the write wins
  over a drop in its cycle, which was false for a drop judged in L; the
  documents' patch now gives the outcome in these cycles. The design is
  unchanged, and no bench case checks the row.
- The bench's landing search assumes that every register write lands the
  same number of cycles after its setup cycle, which the interface does not
  state. It measures the delay with STATUS writes and uses it for CTRL.
