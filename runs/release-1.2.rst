Release 1.2: the update queue and soft clear mends, laid out anew
=================================================================

Release 1.2 is release 1.1's design with two RTL defects mended. Both mends
go in as patches under eco/ (``mend-rtl.patch``, with ``mend-bench.patch``
for their bench cases and ``mend-spec.patch`` for the documents), applied
after release 1.1's four patches to a copy of the sources
(``make r12-tree``). The copy was laid out by the base flow and its
scripts, unchanged, in a work folder of its own (``make r12-handoff``),
rather than as a second ECO on release 1.1's routed database: the new
queue entries sit in all three accumulators beside the banks, and a new
layout repeats a flow that has closed from a clean checkout before.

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

Layout
------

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

Sign-off runs
-------------

All on the database after ``make r12-eco-swap``, in this checkout at
commit 5aa98f5 (the sources and configurations of 904c388; the commit
between them changes the integration notes), in one
``make -k -j3 signoff-r12-pair r12-routed-checks r12-handoff-set`` after
``make -j1 r12-views r12-pair-flow``.

``signoff run signoff/fxc_r12.toml --record``: **SIGNOFF PASS**, 28
checks passed; not applicable: frozen (nothing frozen in a new layout),
antenna (the kit has no rules), rebuilt, levels, faults (none listed) and
record (first figures of this configuration, written to runs/signoff.csv).

======================== ==========================================
Figure                   fxc_r12
======================== ==========================================
Setup, func, SS          +31.78 ps (shift +1,828.3 ps)
Hold, FF                 +3.99 ps
Clock skew (sign-off's)  70.2 ps, port skew 42.6 ps, clock slew 59.0 ps
Cells                    67,493 synthesized, 62,916 logic, 71,301 placed
Cell area                10,916.6 um2 (die 36,438 um2)
Wire                     471,838 um, 0 router violations
Power, TT                84.93 mW on the bench workload
IR drop                  0.595%
Bench                    16 of 16; burst 96 / 304, drain 5,762 cycles
Coverage                 lines 99.9%, branches 99.3%
Mutants                  28 of 30, 18 of 20 (1 proved equivalent)
DRC, LVS                 pass (the deck on 77 of 384 windows)
======================== ==========================================

An earlier whole run of the same configuration, on the database before the
clock swap, also ended SIGNOFF PASS with the same figures but skew 76.4 ps.
A second one, started after the swap, ended SIGNOFF FAIL on gatesim alone:
two make runs started in parallel rebuilt the patched copy under it, and
its ``saturation`` run found no vector file. The run above started on a
copy checked against a fresh application of the seven patches.

``signoff run signoff/fxc_pair_r12.toml --record`` after the block's:
SIGNOFF OPEN, 25 checks passed, every failure under one of the four 'tool:'
rows listed for it in signoff/pending, release 1.0's pair rows on these
views: outer input hold -166.6 ps at SS (-136.4 ps at FF) on
``scan_in[2]`` to ``u_west/scan_in[2]``, outer output setup -5.5 ps on
``u_east/stream_out_data[46]``, the 227 seam nets without parasitics, and
the point-load drop of 1.55% (VDD) and 2.02% (VSS). Bench 14 of 14, mutants
27 of 30 and 17 of 20, 170.05 mW. ``make pair-timing`` and the flat timing
above stand in for the timing rows, ``make check-abutment`` for the seam
nets. ``make pair-ir`` on release 1.2's pair: grid drop 0.148% (VDD) and 0.217% (VSS) at the
bump array; the script adds the block's drop as release 1.0's 0.56% (0.708% and 0.777%), and with
release 1.2's 0.595% the sums are 0.743% and 0.812%, within the 1.2% budget. The pair's
survivors are 15 (``u_east.lane_saturated[5]`` stuck at 0 in the flag's
combining OR: the pair's bench has no run that clips a lane of the east
copy, so a better test is owed), 17, 20, 93 and 98 (release 1.0's pair
survivors 17, 20, 94 and 99, of the same kinds) and 106 (the pending tail
one cycle shorter, of the kind of release 1.0's 107: the last write still
lands the cycle before the drain can read the word).

Own checks (``make r12-routed-checks``, and ``make pair-timing`` run
afterwards on its own because the routed checks stop at a failing line):

========================== ================================================ ======
Check                      Result                                           Status
========================== ================================================ ======
Scan shift, one copy       chains 0-7 of 1,594 or 1,595 flops, chain 8 of   pass
                           53
Scan shift, two copies     all nine chains, either copy's clock 30 ps late  pass
Four-state                 patched RTL and routed netlist, no unknown       pass
                           output
Liberty against STA        every arc within 10 ps at SS, TT and FF (1.89,   pass
                           1.36 and 1.08 ps at most)
Clock insertion            266.1 to 340.8 ps, ports 271.0 to 340.8 ps,      pass
                           skew 74.7 ps
Starting utilization       54.3% against 53% +- 1                           FAIL
SLVT share                 3.2% of the cells                                pass
Stream latency             3 cycles a copy, 6 across the pair               pass
Flat timing, func          setup +2.8 ps at SS, hold +3.7 ps at FF          pass
Flat timing, shift         setup +1,796.7 ps, hold +11.5 ps                 pass
Abutment                   227 seam pairs meet                              pass
Pair on the views          func setup +246.7 ps at SS, hold +98.5 ps at     pass
                           FF; shift setup +9,246.7 ps, either copy 30 ps
                           late
Row bench                  5,894 cycles, 5,900 with upstream beats          pass
========================== ================================================ ======

The starting utilization is the floorplan's cells and SRAMs over the core,
10,165 um2 of cells and 8,895 um2 of SRAM in 35,090 um2. Release 1.0 started
at 53.6% with the same outline; release 1.1's flags and release 1.2's queue
entries add the rest. The outline is fixed by abutment and the locked die
area, so the figure stands as an unmet target of the floorplan check.

The hand-off set (``make r12-handoff-set``) was built in build/handoff-r12;
its manifest names the seven patches.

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
- ``signoff run --release`` was not run on release 1.2.
- LANES = 8 was not simulated; the queue search covers it.
- A taken burst whose missing beat is in the west register in the clear's
  first cycle is cut by the clear and, as the interface states, not counted;
  no bench case checks it.
- Found while writing the bench and not examined further: the register file
  counts a drop one cycle after ingest judges the beat 0, so a write of
  ``DROPS`` that lands in cycle X loses the count of a beat 0 judged in
  X - 1. The interface does not say which wins.
- The bench's landing search assumes that every register write lands the
  same number of cycles after its setup cycle, which the interface does not
  state. It measures the delay with STATUS writes and uses it for CTRL.
