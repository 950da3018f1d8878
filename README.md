# Markethill-FXC

Markethill-FXC is the cross-multiply and zoom macro of an eight-station
correlator ASIC. Each copy takes the bursts of up to 24 coarse channels from
the row's sample stream, forms all 36 baseline products into ping-pong
accumulator banks, zooms one channel with a 16-point FFT, and drains 1,440
results a boundary onto the row's result chain. The chip arrays sixteen
copies by abutment. The macro (`fxc`) is hardened on ASAP7 at 1.0 GHz with
eight SRAMs; `fxc_pair` is the two-copy abutted top.

![fxc round 8, detail-routed](runs/fxc-layout.png)

The picture is round 8, the routed block of the latest clean rebuild
(runs/round-8.rst). The specification is [doc/plan.rst](doc/plan.rst)
with [doc/interface.rst](doc/interface.rst); the review table is
[doc/design_review.rst](doc/design_review.rst), and the notes for chip
integration are [doc/integration.rst](doc/integration.rst).

## Targets and results

Two routed hand-offs stand. Round 6 (flow at commit 5451a99 with the swap ECO
of runs/fxc-eco-2.rst) is the one signed off: its sign-off run 3 ends SIGNOFF
PASS (commit fb53e70). Its scan chains have no lockup latch, so two abutted
copies miss hold across the seam (DR-21). Round 8 has the lockup latches, the
repair margins of runs/extraction-gap.rst and the fixes of round 7.
`make signoff` built it from a clean checkout of commit 2be2aec up to the
routed database; the ECO stage stopped there, was fixed, and everything after
it ran at commit 0e7ec53 (runs/round-8.rst). Its sign-off ends SIGNOFF FAIL on
two slew misses, whose fixes in the flow (commit 97bfe50) are not yet routed.
Timing is at SS in the functional mode (FF for hold) with scan flops, clock
gates, 5% OCV and 10% on the typical-only SRAM views, on sign-off's
extraction; figures through the SRAMs are estimates.

| Target | Limit | Round 6 (signed off) | Round 8 (clean rebuild, whole run) |
|---|---|---|---|
| core_clk setup at SS | 1.0 ns, WNS >= 0 | +18.77 ps | +28.28 ps |
| Hold at FF | >= 0 | +0.29 ps after the swap ECO | +1.66 ps, no swap needed |
| Slew | 320 ps data, 60 ps clock pins at TT | met; clock pins 37.1 ps | missed: 29 `scan_en` pins up to 332.5 ps at SS; `u_chain.west_write` clock pin 115.0 ps at TT |
| Cells | about 50,000 (60,942 logic cells at LANES = 6, doc/plan.rst) | 65,653 synthesized, 61,221 logic cells | the same synthesis |
| Outline | 237.6 x 153.36 um, at most 36,440 um2 | 36,438 um2 | 36,438 um2 (goal passes) |
| Starting utilization | 53% | 53.6% (`make check-utilization`) | 53.6% |
| Burst interval, 400 coarse / zoomed bursts | 96 / 304 cycles | 96 / 304 | 96 / 304 |
| Drain of 5,760 beats | 6,000 cycles | 5,762 with one copy; a row of four 5,894, worst order 5,918, with upstream traffic 5,924 (`make row-bench`, runs/row-drain.rst) | 5,762 with one copy (same RTL) |
| Stream pass-through latency | 3, equal in every copy | 3; 6 across the pair | 3; 6 across the pair |
| Line and branch coverage | 90% | fxc 99.9% and 98.6%; fxc_pair 99.9% and 99.3% | fxc 99.9% and 98.6% |
| Mutants caught | 26 of 30, 14 of 20 | fxc 29 of 30, 16 of 20; fxc_pair 28 of 30, 17 of 20 (runs/mutants.rst) | fxc 29 of 30, 16 of 20 |
| Clock insertion at SS | 350 ps at every flop, 250 to 350 ps at port registers, skew 80 ps | 258.6 to 317.1 ps, ports 258.6 to 305.1, skew 58.5 ps (`make check-clock`) | 254.4 to 312.9 ps, ports 270.0 to 308.1, skew 58.5 ps |
| Global and detailed route | no overflow, no violation | none, 57 min on twelve threads | none, 66.5 min on twelve threads |
| DRC and LVS | clean | pass | pass |
| Static IR drop | 0.8% in the block, 1.2% in the pair | 0.44%; pair 0.59% and 0.66% by the pair's drop script | 0.56% (VDD); pair 0.71% and 0.78% with it (`make pair-ir`) |
| Power | recorded | 84.73 mW at TT on the bench workload | 84.76 mW |
| Liberty views | within 10 ps of the block's STA at SS, TT and FF | 1.43 ps over 1,594 arcs (`make check-liberty`) | 1.69 ps at SS, 1.26 at TT, 1.04 at FF |
| Scan across two copies, either clock 30 ps late | every chain shifts | round 6 loses a stage with the east copy late (`make scan-sim-pair`) | all nine chains pass both ways on the routed netlist |
| Pair, flat timing with either copy 30 ps early | setup and hold at SS and FF, func and shift | hold -3.5 ps at FF on the seam's scan path (DR-21) | func: setup +16.0 ps, hold +5.7 ps; shift: setup +1,798.6 ps, hold +8.3 ps |
| Pair on the Liberty views, either copy 30 ps late | setup and hold between the copies at SS and FF | n/r | func: setup +273.7 ps, hold +90.9 ps; shift: setup +9,273.7 ps, hold +90.9 ps (`make pair-timing`) |
| Own checks' faults in the whole run | each own check fails on its bad input | not planted | 10 of 10 caught |

## What is closed and what is open

Closed: the specification, the NumPy model and its vectors, the full RTL of
`fxc` and `fxc_pair` (frozen at commit 28d2469, doc/plan.rst, section RTL
freeze), the testbenches (eleven runs on `fxc`, ten on `fxc_pair`, a
four-copy row bench with upstream traffic, backpressure and two seeds), every
failing bench run ending with a non-zero status, coverage and mutants in CI,
the constraints of both modes, the flow of `fxc` from synthesis to a routed
GDS with lockup latches at the chain ends, a swap ECO that finds its cells
through the timer and a hold check of its result at the fast corner, the
hand-off views with the block's clock insertion on their clock pins, the
pair's flow to a routed GDS, the hand-off set (`make handoff-set`), the
abutment check, and the integration notes. Every own check runs in the
block's whole sign-off run with its bad input planted. On round 8 the pair
meets setup and hold on every path between the copies, on the models and by
flat timing, in both modes with either copy 30 ps early or late. CI runs its
independent steps side by side: 21 to 28 minutes for twelve steps on a loaded
machine at commits b8651c7, 5fe8f3b and 44b802b (runs/ci.rst).

`fxc` was signed off on round 6 (SIGNOFF PASS, 28 checks). That hand-off
predates the lockup latches.

Open (sign-off items also in signoff/pending):
- Round 8 ends SIGNOFF FAIL with 27 checks passed (runs/round-8.rst):
  `electrical` (29 `scan_en` pins of one branch up to 12.5 ps over 320 ps at
  SS once routed) and `clocks` (the branch balance left `u_chain.west_write`
  on a first-level tree net, 115 ps of clock slew at TT). The flow now gives
  every register on a trunk net its own leaf buffer and repairs slew on global
  routes with a 35% margin (commit 97bfe50). A working run of it from round
  8's placement routed with no violation, and sign-off's checks on it find
  both slew misses gone and one FFT path 1.29 ps short of setup at SS. The
  swap ECO now repairs setup too: one buffer made SLVT took that path to
  +11.50 ps (hold +4.47 ps), and sign-off's slack, electrical and clock
  checks then pass, apart from the two pending rows under which nothing
  fails any more. The whole sign-off run of that database and an
  uninterrupted clean rebuild with these fixes have not been run. The record check also failed on
  the two exception figures that DR-23 moved, since renewed in
  runs/signoff.csv.
- `fxc_pair` is not signed off. Its whole sign-off did not run on round 8,
  because `make signoff` runs it after the block's, which failed. Its
  timing, electrical, corner, extraction and drop checks, run on their own on
  round 8's views and GDS, fail only under its four 'tool:' rows, which
  signoff 1.6d still shows: the outer ports' budgets count from the top's
  clock pin (hold -198.0 ps at SS on an outer input, output setup -6.4 ps on
  an outer output), the abutted seam nets have no wire to extract, and the
  drop check hangs each copy's power on one node (1.55% and 2.02%). Flat
  timing, `make pair-timing`, `make check-abutment` and `make pair-ir` stand
  in (runs/round-8.rst). Under sign-off's load model no single chip-grid
  change brings the drop under 1.2%; the grid is kept
  (runs/pair-drop-study.rst).
- Release 1.0 (`signoff run --release` on a whole run that passes) is not
  made.
- Five surviving mutants of `fxc` and five of `fxc_pair` (runs/mutants.rst);
  mutant 100 is unreachable logic (DR-22).
- The design is about 22% over the planned 50,000 logic cells (doc/plan.rst,
  section Sizes).

## Running it

The test command is `make ci` (what `.ci/run` calls). In four groups side by
side it runs the model's unit tests, the vector check, the unit benches,
`signoff run --only lock,design,bench,mutants,coverage` at both levels, the
four-copy row bench, a planted bench error that must end with a non-zero
status, the flow of `fxc` through global placement with its own checks,
`signoff run --early` on the placed `fxc` and on the synthesized `fxc_pair`,
and the floorplan check (`scripts/check_floorplan.py`).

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
| `make signoff` | the block to GDS with its ECO, its views and the pair's flow from a clean checkout; then side by side the block's `signoff run` (faults planted), every own check and the hand-off set, and the pair's `signoff run --record` after the block's |
