# Markethill-FXC

Markethill-FXC is the cross-multiply and zoom macro of an eight-station
correlator ASIC. Each copy takes the bursts of up to 24 coarse channels from
the row's sample stream, forms all 36 baseline products into ping-pong
accumulator banks, zooms one channel with a 16-point FFT, and drains 1,440
results a boundary onto the row's result chain. The chip arrays sixteen
copies by abutment. The macro (`fxc`) is hardened on ASAP7 at 1.0 GHz with
eight SRAMs; `fxc_pair` is the two-copy abutted top.

![fxc release 1.2, detail-routed](runs/fxc-r12-layout.png)

The picture is the routed block of release 1.2 (runs/release-1.2.rst). The
specification of release 1.0 is [doc/plan.rst](doc/plan.rst) with
[doc/interface.rst](doc/interface.rst); the review table is
[doc/design_review.rst](doc/design_review.rst), and the notes for chip
integration are [doc/integration.rst](doc/integration.rst). Releases 1.1
(saturation flags) and 1.2 (two RTL mends) are patches under eco/ to a copy
of the sources, and their specification is in the patched documents
(`make r12-tree` writes release 1.2's to build/r12/tree/doc).

## Release 1.2

Release 1.2 mends two defects of release 1.1's RTL and is laid out anew from
the patched sources:

- Each accumulator's bank update queue had two entries, and a zoomed burst
  whose slots started one idle cycle after the previous zoomed burst's lost
  bin 14's products in passes 0 and 3 (12 of the 1,440 results wrong, no
  status shown). The queue now has three entries; `make r12-queue` explores
  every state that the scheduler's bursts bring it to (none overflows, a
  write lands at most 8 cycles after its update, as the scheduler's pending
  tail allows) and fails with two entries.
- An owned burst whose beat 0 was judged in a soft clear's first cycle was
  neither taken nor counted in `DROPS`. It is now dropped and counted.

Release 1.1's four patches and three more (`eco/mend-spec.patch`,
`eco/mend-rtl.patch`, `eco/mend-bench.patch`) make the copy; rtl/, tb/ and
designs/ stay as release 1.0 froze them. The documents' patch also corrects
three statements of the interface that were false of the design and closes
thirteen places where a reader had to guess. The bench cases `zoom_spacing`
and `clear_start` fail on release 1.1's RTL and pass on release 1.2's. The
copy is laid out by the base flow and its scripts in build/flow/fxc-r12
(`make r12-handoff`, mk/release12.mk), with two settings of its own: the
floorplan takes out the buffers of synthesis, which the timing-driven
placer would take out before it places a cell, so that the floorplan holds
the netlist that placement starts from; and a clock split ECO after the
swap ECO moves registers that the tree left at the far end of a long leaf
onto a clock buffer of their own (`make eco-clock-split`), routing only
those leaves again. signoff/fxc_r12.toml and signoff/fxc_pair_r12.toml
sign off the two levels. Release 1.1's ECO stage is not needed for it and
stays in the tree outside `make signoff` and CI (mk/saturation.mk,
flow/fxc/saturation/); it runs as committed at 700dd9e, whose `make
signoff` builds releases 1.0 and 1.1. The clock swap of four named clock
cells that release 1.2's first layout needed (904c388, run by
`make r12-eco-swap` at 74462b4) is not needed by this layout; the swap ECO
keeps the option with an empty list.

**Release 1.2 is not signed off.** Its block sign-off ends SIGNOFF PASS,
also under `signoff run --release`, and every own check passes, but the
pair's sign-off is open under its four 'tool:' rows, and no `make signoff`
of release 1.2 has run as one command from a clean checkout.

The layout comes from one `make r12-handoff` on the sources of commit
f0a5b11 with the flow settings of 6528549 (110 min on this machine,
detailed route 63.2 min on twelve threads with no violation left, the swap
ECO finding nothing to swap), then `make r12-eco-clock` with the clock
split of 6528549, which moves four registers at the far ends of two clock
leaves onto buffers of their own (runs/release-1.2.rst). The figures below
come from the sign-off runs and own checks on that database:

| Target | Limit | Release 1.2 | Run |
|---|---|---|---|
| core_clk setup at SS | WNS >= 0 | +20.71 ps (shift mode, output setup +1,839.7 ps) | sign-off |
| Hold at FF | >= 0 | +3.27 ps | sign-off |
| Clock slew at clock pins, TT | 60 ps | 58.1 ps; port skew 38.9 ps at SS (50 ps) | sign-off |
| Cells | about 50,000 | 67,493 synthesized, 62,916 logic cells, 71,064 placed | sign-off |
| Outline | at most 36,440 um2 | 36,438 um2, cell area 10,900.4 um2 | sign-off |
| Starting utilization | 53% +- 1 | 53.4% | own (`make check-utilization`) |
| Burst interval, drain | 96 / 304 cycles, 6,000 cycles | 96 / 304, 5,762 | sign-off (bench, 16 of 16) |
| Drain of a row of four | 6,000 cycles | 5,894, with upstream traffic 5,900 | `make r12-row-bench` (on the RTL, which the layouts leave as it is) |
| Coverage, mutants | 90%; 26 of 30, 14 of 20 | 99.9% and 99.3%; 28 of 30, 18 of 20 | sign-off |
| Clock insertion at SS | 350 ps, ports 250 to 350 ps, skew 80 ps | 267.2 to 336.0 ps, ports 268.4 to 336.0 ps, skew 68.8 ps | own (`make check-clock`) |
| DRC, LVS, IR drop | clean; 0.8% | pass; 0.434% | sign-off |
| Power | recorded | 84.96 mW at TT on the bench workload | sign-off |
| Liberty views | within 10 ps of the block's STA | 1.91 ps at SS, 1.37 at TT, 1.08 at FF | own (`make check-liberty`) |
| Scan, one copy and two copies either clock 30 ps late | every chain shifts | all nine chains | own (`make scan-sim`, `make scan-sim-pair`) |
| Pair, flat timing with either copy 30 ps early | setup and hold at SS and FF | func: setup +7.5 ps, hold +3.3 ps; shift: setup +1,785.9 ps, hold +11.8 ps | own (`make flat-timing`) |
| Pair on the Liberty views, either copy 30 ps late | setup and hold between the copies | func: setup +256.0 ps, hold +84.8 ps; shift: setup +9,256.0 ps | own (`make pair-timing`) |

- `fxc_r12`: **SIGNOFF PASS** with 28 checks passed (`signoff run
  signoff/fxc_r12.toml --record`), and **SIGNOFF PASS** with 29 under
  `--release` (record 20 of 20, nothing left out). The planted faults of the
  own checks are part of release 1.0's configuration and were not planted
  here.
- `fxc_pair_r12`: SIGNOFF OPEN with 25 checks passed, every failure under
  one of its four 'tool:' rows, release 1.0's pair rows on these views
  (hold -156.1 ps, output setup -13.4 ps, 227 seam nets, 1.55% and 2.02%);
  flat timing, `make pair-timing`, `make check-abutment` and `make pair-ir`
  stand in (grid drop 0.148% and 0.219%, with release 1.2's block drop of
  0.434% 0.58% and 0.65% against the 1.2% budget).
- `make signoff` (which builds release 1.2) has not run as one command from
  a clean checkout: the stages above ran one by one in this checkout.

## Release 1.0

Release 1.0 is commit 6b84b9f, which adds this release note. Its design and
flow are those of commit 907d45b; the commits between them change the pair's
crossing entry (1337d74), records, documents and the pair's pending reasons,
and no file that the block's build reads. The commits after 6b84b9f leave
rtl/, tb/, designs/ and the flow of release 1.0 as they are.

- `make signoff` ran once from a clean checkout of 907d45b, with an empty
  build folder, an empty HOME and only the machine's tools on PATH, and
  rebuilt everything from committed files: the block to GDS with its swap
  ECO, its views, the pair's flow, the block's sign-off, the own checks and
  the hand-off set (round 9, runs/round-9.rst). The block's sign-off ends
  **SIGNOFF PASS** with 30 checks passed.
- `signoff run signoff/fxc.toml --release` ran on that build in a checkout
  of d5ea7f6 and ends **SIGNOFF PASS** with 30 checks passed, nothing left
  out (runs/round-9.rst, section Release run). `fxc` is signed off for
  release 1.0.
- `fxc_pair` is not signed off. The pair's sign-off of that run failed one
  check of the project's own configuration, an unlisted crossing of the scan
  inputs in the functional mode; commit 1337d74 lists it and changes nothing
  else, and the pair's sign-off with `--record` was run again in the same
  checkout. It ends SIGNOFF OPEN with 25 checks passed, every failure under
  one of its four 'tool:' rows, limits of the sign-off command for which the
  project's own checks stand in (below, and doc/integration.rst, section
  Open sign-off rows).

The figures here come from 907d45b's build.

What chip integration receives is the hand-off set of `make handoff-set`
(GDS, LEF, Liberty at SS, TT and FF, netlists with and without physical-only
cells, SPEF, SDC, pin order, the NumPy model and its vector generator, and a
manifest naming the run and commit of each file); nothing of it is
committed.

## Release 1.1

Release 1.1 adds a saturation flag for each accumulator set, shown in
`STATUS.saturated`, and `ID` 0x4658_4302 (*Markethill-FXC interface*,
section Saturation flags). It is made the way the requirements lay down for
an ECO: the base keeps its RTL, bench and flow, the change is four patches
under eco/ that `make sat-tree` applies to build/eco/tree, and the ECO stage
(`make sat-synth sat-eco sat-finish`, flow/fxc/saturation/) builds the
change into a copy of release 1.0's hand-off database. Its own sign-off
configuration is signoff/fxc_saturation.toml (the locked `fxc` limits, a
`[frozen]` table and the ECO's goals), and signoff/fxc_pair_saturation.toml
is the pair on its views. The figures come from run 15 (the stage at
commit 6259c4d with route.tcl of 37a4e55, run on this machine's rebuild of
release 1.0), signed off at commit d4454f8 (runs/saturation-eco.rst):

- `fxc_saturation`: **SIGNOFF PASS**, 29 checks, recorded with `--record`
  (runs/signoff.csv): equivalence against the patched copy's synthesis,
  bench 16 of 16, gatesim, coverage and mutants on the patched copy, timing
  in both modes (setup +10.48 ps at SS, hold +5.26 ps at FF), DRC, LVS,
  drop (0.582%), frozen (pins, pin order, outline, placement and clock
  tree), and the ECO's goals set from the patch before the run: cells added
  1,578 (at most 1,725), cells moved 0, nets rerouted 3,740 (at most 4,665).
  The router routed the 3,073 changed nets in 17 min 41 s on eight threads
  (five passes, 6,114 violations after the first against round 9's 23,666)
  and kept release 1.0's wires and patches on 68,060 nets
  (runs/saturation-route.txt).
- `fxc_pair_saturation` on the ECO's views: SIGNOFF OPEN with 25 checks
  passed, open only under its four 'tool:' rows, which are release 1.0's
  pair rows with this run's figures (hold -170.9 ps, output setup -19.2 ps,
  1.55% and 2.02%).
- Own checks on the ECO database (`make sat-routed-checks`), all passing:
  scan shift on one copy and on two with either copy's clock 30 ps late
  (chains of 1,555, 1,551, 1,550, 1,539, 1,538 x3, 1,539 and 53 flops),
  four-state on the patched RTL and the ECO netlist, Liberty within 1.73 ps
  of the block's STA, clock insertion 270.5 to 315.6 ps, flat timing of the
  pair in both modes, the abutment check, and `make pair-timing` (every
  path between the copies met, hold +89.2 ps at FF).
- The hand-off set of 1.1 (`make sat-handoff-set`) was built; its manifest
  (runs/saturation-handoff.txt) names the four patches. doc/integration.rst, section Release 1.1, states
  what changed for chip integration.
- CI ran the patched copy's vectors and function sign-off beside the other
  steps up to 700dd9e; it now runs release 1.2's copy instead.
- `signoff run signoff/fxc_saturation.toml --release` on run 15's database,
  in the checkout of d4454f8: **SIGNOFF PASS**, 30 checks, record 20 of 20,
  nothing left out (runs/saturation-release.txt). `fxc_saturation` is
  signed off for release 1.1.

Release 1.1 is commit 5c7bcf2. Its patches, ECO stage and sign-off
configurations are those of d4454f8; run 15's stage scripts are unchanged
from 37a4e55 to d4454f8, and the sign-off runs above read the files of
d4454f8. 5c7bcf2 adds records, this note and a comparison script for the
views with its make target (`make sat-views-delta`), which no other target
and no sign-off run uses. The
history carries no tags: each release is named by its commit. The commits
after 5c7bcf2 add records of release 1.1; two of them (de8b074, 7a80dfa)
change the order in which `make signoff` runs its targets, and none changes
a stage script, a design file or a sign-off configuration.

The ECO's whole chain (`make sat-signoff`) then ran again from a fresh
clone of d4454f8 with an empty HOME, on a build folder that held only
release 1.0's flow results, in 95 minutes: the route repeated run 15 pass
for pass, `fxc_saturation` ended SIGNOFF PASS with record 20 of 20, the pair
open only under its 'tool:' rows, every own check passed, and the hand-off
files matched the working build's (runs/saturation-eco.rst, section ECO
rebuilt from a clean checkout).

One `make signoff` then ran from a fresh clone of 7a80dfa, with an empty
build folder and an empty HOME, and rebuilt release 1.0 and then the ECO in
a single run, in **3 h 16 min** with status 0 (runs/release-1.1-signoff.rst):
`fxc` SIGNOFF PASS with every figure equal to round 9's (setup +11.50 ps,
hold +4.47 ps, 10,633.8 um2, 470,968 um, 84.79 mW, 0.553%; faults 10 of
10, record 20 of 20), `fxc_saturation` SIGNOFF PASS with run 15's figures
and its goals met, both pairs SIGNOFF OPEN only under their 'tool:' rows,
every own check passing on both releases, and both hand-off sets built. In
the clone the lock check is not applicable (no locked set beside it), so
the blocks count 29 checks; it passes in the working checkout at the same
commit. `signoff run signoff/fxc_saturation.toml --release` in that clone
ended **SIGNOFF PASS**, record 20 of 20. A first clean attempt at e6ea40a
ran the base's swap ECO twice and started the pair's flow before the views
were written; de8b074 and 7a80dfa fix that order, and nothing of the
attempt is used.

## Targets and results

The figures of release 1.2 are in its section above. Every figure below is
release 1.0's, round 9's: the block's sign-off run
(`signoff run signoff/fxc.toml` in `make signoff`, "sign-off"), the own
checks of the same `make signoff` ("own"), or the run named. Timing is at SS
in the functional mode (FF for hold) with scan flops, clock gates, 5% OCV
and 10% on the typical-only SRAM views, on sign-off's extraction; figures
through the SRAMs are estimates.

| Target | Limit | Round 9, release 1.0 | Run |
|---|---|---|---|
| core_clk setup at SS | 1.0 ns, WNS >= 0 | +11.50 ps (shift mode +1,846.5 ps) | sign-off |
| Hold at FF | >= 0 | +4.47 ps | sign-off |
| Slew | 320 ps data, 60 ps at clock pins at TT | met; clock pins 38.6 ps | sign-off |
| Cells | about 50,000 (60,942 logic cells at LANES = 6, doc/plan.rst) | 65,653 synthesized, 61,221 logic cells; 69,569 placed with the tree, repair and scan | sign-off |
| Outline | 237.6 x 153.36 um, at most 36,440 um2 | 36,438 um2 (goal passes) | sign-off |
| Starting utilization | 53% | 53.6% | own (`make check-utilization`) |
| Burst interval, 400 coarse / zoomed bursts | 96 / 304 cycles | 96 / 304 | sign-off (bench) |
| Drain of 5,760 beats | 6,000 cycles | 5,762 with one copy | sign-off (bench) |
| Drain of a row of four | 6,000 cycles | 5,894, worst order 5,918, with upstream traffic 5,924 | `make row-bench` in CI (runs/row-drain.rst) |
| Stream pass-through latency | 3, equal in every copy | 3; 6 across the pair | sign-off; own (`make check-latency`) |
| Line and branch coverage | 90% | 99.9% and 98.6% | sign-off |
| Mutants caught | 26 of 30, 14 of 20 | 29 of 30, 16 of 20 (runs/mutants.rst) | sign-off |
| Clock insertion at SS | 350 ps at every flop, 250 to 350 ps at port registers, skew 80 ps | 268.3 to 314.4 ps, ports 272.5 to 309.1 ps, skew 46.1 ps; sign-off's skew 44.5 ps | own (`make check-clock`); sign-off |
| Global and detailed route | no overflow, no violation | none; detailed route 138 min on twelve threads | flow |
| DRC and LVS | clean | pass (the deck on 77 of 384 windows) | sign-off |
| Static IR drop | 0.8% in the block, 1.2% in the pair | 0.55% (3.87 mV); pair 0.71% and 0.78% with the block's 0.56% | sign-off; `make pair-ir` |
| Power | recorded | 84.79 mW at TT on the bench workload | sign-off |
| Liberty views | within 10 ps of the block's STA at SS, TT and FF | 1.73 ps at SS, 1.25 at TT, 1.00 at FF over 1,576 arcs | own (`make check-liberty`) |
| Scan across two copies, either clock 30 ps late | every chain shifts | all nine chains, both ways | own (`make scan-sim-pair`) |
| Pair, flat timing with either copy 30 ps early | setup and hold at SS and FF, func and shift | func: setup +11.8 ps, hold +4.5 ps; shift: setup +1,805.8 ps, hold +8.6 ps | own (`make flat-timing`) |
| Pair on the Liberty views, either copy 30 ps late | setup and hold between the copies at SS and FF | func: setup +256.7 ps, hold +89.0 ps; shift: setup +9,256.7 ps, hold +89.0 ps | own (`make pair-timing`) |
| Own checks' faults in the whole run | each own check fails on its bad input | 10 of 10 caught | sign-off (faults) |
| Pair's sign-off | SIGNOFF PASS | SIGNOFF OPEN, 25 passed; open only under its four 'tool:' rows (ir, parasitics, slack) | `signoff run signoff/fxc_pair.toml --record` at 1337d74 (runs/round-9.rst) |

## What is closed and what is open

Closed: the specification, the NumPy model and its vectors, the full RTL of
`fxc` and `fxc_pair` (frozen at commit 28d2469, doc/plan.rst, section RTL
freeze), the testbenches (eleven runs on `fxc`, ten on `fxc_pair`, a
four-copy row bench with upstream traffic, backpressure and two seeds), every
failing bench run ending with a non-zero status, coverage and mutants in CI,
the constraints of both modes, the flow of `fxc` from synthesis to a routed
GDS with lockup latches at the chain ends, a swap ECO that finds its cells
through the timer and repairs setup and hold, the hand-off views with the
block's clock insertion on their clock pins, the pair's flow to a routed
GDS, the hand-off set, the abutment check, and the integration notes. `fxc`
is signed off: round 9, rebuilt from a clean checkout, ends SIGNOFF PASS
with every own check passing and its faults caught, and its release run
(`signoff run --release`) ends SIGNOFF PASS. The pair meets setup and
hold on every path between the copies, on the models and by flat timing, in
both modes with either copy 30 ps early or late. CI runs its independent
steps side by side: 21 to 28 minutes for twelve steps on a loaded machine
at commits b8651c7, 5fe8f3b and 44b802b, 34 minutes on the slower
machine of round 9 at 6b84b9f, the commit of release 1.0, and 31 minutes for
fourteen steps, release 1.1's patched copy included, at 5bbedb4, 16
minutes for fifteen steps on an idle machine at 12fde59, and 17 minutes for
sixteen steps, release 1.2's copy included, at 6759296 (runs/ci.rst).

Release 1.2 is closed as far as section Release 1.2 states: both mends,
their bench cases, the queue depth check, the documents, the new layout at
the starting utilization target, and the block's sign-off (SIGNOFF PASS).
It is not signed off.

Open (sign-off items also in signoff/pending):
- Release 1.2 is not signed off: the pair is open only under its 'tool:'
  rows; no clean-checkout `make signoff` of release 1.2 has run; the own checks' planted faults are part of release
  1.0's configuration only; the pair's surviving mutant 15 (a lane clip in
  the east copy) still needs a test; the other survivors and items that the
  run record lists (runs/release-1.2.rst, sections Mutants and What was not
  run or not checked).
- Release 1.1: `fxc_saturation` is signed off (release runs SIGNOFF PASS,
  in the working checkout and in a clean clone through one `make signoff`
  of both releases); its pair is open only under its 'tool:' rows
  (section Release 1.1).
- `fxc_pair` is not signed off. Its whole sign-off on round 9 ends SIGNOFF OPEN with 25 checks passed, every failure under one of its four 'tool:' rows (runs/round-9.rst). Its four 'tool:' rows
  are limits of the sign-off command, not of the design: the outer ports'
  budgets count from the top's clock pin (hold -170.1 ps at SS on an outer
  input, output setup -18.5 ps on an outer output), the abutted seam nets
  have no wire to extract, and the drop check hangs each copy's power on one
  node (1.55% and 2.02%). Flat timing, `make pair-timing`, `make check-abutment`
  and `make pair-ir` stand in for them (doc/integration.rst, section Open
  sign-off rows). Under sign-off's load model no single chip-grid change
  brings the drop under 1.2%; the grid is kept (runs/pair-drop-study.rst).
- Five surviving mutants of `fxc` and five of `fxc_pair` in release 1.0
  (runs/mutants.rst); mutant 100 is unreachable logic (DR-22). Release 1.2's
  survivors are listed in runs/release-1.2.rst.
- The design is about 22% over the planned 50,000 logic cells (doc/plan.rst,
  section Sizes).
- The machine of round 9 took 138 minutes for detailed routing (round 8: 66.5
  on another machine); a whole `make signoff` took about five hours there.

## Running it

The test command is `make ci` (what `.ci/run` calls). In five groups side by
side it runs the model's unit tests, the vector check, the unit benches,
`signoff run --only lock,design,bench,mutants,coverage` at both levels and on
release 1.2's patched copy (after `make r12-vectors`, with the queue depth
check `make r12-queue`), the
four-copy row bench, a planted bench error that must end with a non-zero
status, the flow of `fxc` through global placement with its own checks,
`signoff run --early` on the placed `fxc` and on the synthesized `fxc_pair`,
the floorplan check (`scripts/check_floorplan.py`), and the ECO's wire
sorter on small DEFs (`tests/own/wire_diff_cases.py`).

Tools it needs, all used where they are installed: the `signoff` command
(the project's sign-off; only SIGNOFF PASS is signed off),
OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), Yosys with
read_slang, Verilator 5, Icarus Verilog, Python 3 with NumPy, and pytest
(`.ci/run` installs it with pip in a virtual environment under build/).

| Target | What it does |
|---|---|
| `make ci` | every CI step, with a closing count |
| `make synth`, `make floorplan`, `make place` | the flow of `fxc` in build/flow/fxc |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make scan-sim` | shifts through all nine scan chains of the placed netlist (`FXC_SIM_ODB` names another database) |
| `make four-state` | Icarus from an unknown start, on the RTL and the placed netlist |
| `make pair-synth` | synthesizes `fxc_pair` with both copies as black boxes |
| `make -f tests/unit/unit.mk unit` | unit benches of the datapath |
| `python3 tests/gen_cases.py` | writes the vectors in tests/cases |
| `make cts`, `make grt`, `make route`, `make finish` | the later stages of `fxc`, each from the database that the stage before saved |
| `make views`, `make check-liberty` | LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC and pin order of the routed block in build/views/fxc, and their comparison with the block's own STA |
| `make own-checks`, `make own-negative` | clock insertion, utilization, SLVT share, stream latency and flat timing of the pair; and the same checks on bad inputs |
| `make pair-flow`, `make pair-timing`, `make pair-ir` | the pair from synthesis to GDS on the block's views, its timing on the views in both modes with either copy 30 ps late, and its drop at the bump array |
| `make handoff`, `make eco-swap`, `make eco-hold-check` | the routed block at the hand-off's thread counts, then the swap ECO, which finds the hold endpoints under its target through the timer and gives cells on their paths another threshold flavour of the same outline, written as the `eco` variant that is handed off; and the hold check of that variant at the fast corner alone |
| `make handoff-set`, `make check-abutment` | the set handed to chip integration in build/handoff, with a manifest; two copies' LEF abutted and every seam pin held to its partner |
| `make scan-sim-pair` | scan shift through two copies in a row, each copy's clock 30 ps late in turn |
| `python3 scripts/extraction_gap.py` | every endpoint of a routed database on the flow's and on sign-off's parasitics, and against the global-route estimate |
| `make drop-study` | the pair's drop under sign-off's load model for a set of chip-grid changes (runs/pair-drop-study.rst) |
| `make row-bench`, `make row-bench-negative` | four abutted copies in the worst case of the drain, and the same run failing at a 5,000-cycle limit |
| `make layout-image` | the pictures in runs/ from the flow's own final pictures |
| `make pair-bumps` | the pair's drop analysis at its bump array, and the bump list that sign-off reads |
| `make sat-tree`, `make sat-vectors` | release 1.1's patched copy of the sources in build/eco/tree, with design files in build/eco; its vectors written again and its model's tests |
| `make sat-synth`, `make sat-eco`, `make sat-route`, `make sat-frozen` | the patched copy synthesized with the base's script; the ECO on release 1.0's hand-off database (`saturation` variant) to its global route (6_0_sat_grt.odb), then its detailed route in sessions of their own; the `[frozen]` table of the ECO's configuration from the ECO's record |
| `make sat-views-delta` | release 1.1's Liberty views against release 1.0's, arc by arc (scripts/liberty_delta.py) |
| `make sat-images`, `make sat-router-probe` | the routed ECO block's picture and a map of its new cells (runs/); the router probe on the flow's example design (flow/fxc/saturation/probe) |
| `make sat-finish`, `make sat-views`, `make sat-pair-flow`, `make sat-routed-checks`, `make sat-handoff-set` | the swap ECO and finishing of the ECO database, its views, the pair on them, the own checks and the hand-off set of release 1.1 |
| `make r12-tree`, `make r12-vectors`, `make r12-queue`, `make r12-row-bench` | release 1.2's patched copy in build/r12/tree with design files in build/r12; its vectors and model tests; the update queue's depth against every arrival pattern of the scheduler (and the old depth failing); the row bench on the copy |
| `make r12-handoff`, `make r12-eco-swap`, `make r12-eco-clock`, `make r12-views`, `make r12-pair-flow`, `make r12-routed-checks`, `make r12-handoff-set`, `make signoff-r12`, `make signoff-r12-pair` | release 1.2: the base flow on the patched copy in build/flow/fxc-r12 with its swap and clock split ECOs, the two ECOs alone, the clock split alone, the views, the pair on them, the own checks, the hand-off set, and the two levels' sign-offs (mk/release12.mk) |
| `make eco-clock-split` | moves each group of registers in `FXC_CLOCK_SPLIT` off its clock leaf onto a buffer of its own on the swapped database, routes those leaves again and replaces the variant's database |
| `make signoff` | release 1.2 from a clean checkout: `make r12-handoff`, then its views and the pair's flow, then side by side the block's and the pair's sign-off with `--record`, every own check and the hand-off set |
| `make signoff-base` | release 1.0 in the same way, with the own checks' faults planted in the block's sign-off; release 1.1's ECO chain (`make sat-signoff` after `make handoff`) runs as `make signoff` ran it at 700dd9e |
