# Markethill-FXC

Markethill-FXC is the cross-multiply and zoom macro of an eight-station
correlator ASIC. Each copy takes the bursts of up to 24 coarse channels from
the row's sample stream, forms all 36 baseline products into ping-pong
accumulator banks, zooms one channel with a 16-point FFT, and drains 1,440
results a boundary onto the row's result chain. The chip arrays sixteen
copies by abutment. The macro (`fxc`) is hardened on ASAP7 at 1.0 GHz with
eight SRAMs; `fxc_pair` is the two-copy abutted top.

![fxc round 7, detail-routed](runs/fxc-layout.png)

The picture is round 7, the routed block of the clean rebuild
(runs/clean-rebuild.rst). The specification is [doc/plan.rst](doc/plan.rst)
with [doc/interface.rst](doc/interface.rst); the review table is
[doc/design_review.rst](doc/design_review.rst), and the notes for chip
integration are [doc/integration.rst](doc/integration.rst).

## Targets and results

Two routed hand-offs stand. Round 6 (flow at commit 5451a99 with the swap ECO
of runs/fxc-eco-2.rst) is the one signed off: its sign-off run 3 ends SIGNOFF
PASS and is the block's row of runs/signoff.csv (commit fb53e70). Its scan
chains have no lockup latch, so two abutted copies miss hold across the seam
(DR-21). Round 7 adds the lockup latches and the margins of
runs/extraction-gap.rst; `make signoff` built it from a clean checkout of
commit a91a569 up to the routed database, and the ECO and everything after it
ran at commit b8651c7 (runs/clean-rebuild.rst, runs/fxc-round-7.rst). Its
sign-off ends SIGNOFF FAIL on two faults of the flow, both fixed in the flow
since and not yet rebuilt. Bench, coverage and mutant figures come from the
sign-off runs of the block. Timing is at SS in the functional mode (FF for
hold) with scan flops, clock gates, 5% OCV and 10% on the typical-only SRAM
views, on sign-off's extraction.

| Target | Limit | Round 6 (signed off) | Round 7 (clean rebuild) |
|---|---|---|---|
| core_clk setup at SS | 1.0 ns, WNS >= 0 | +18.77 ps | +31.70 ps |
| Hold at FF | >= 0 | +0.29 ps after the swap ECO | +1.84 ps after the swap ECO |
| Slew | 320 ps data, 60 ps clock pins at TT | met; clock pins 37.1 ps | missed: 182 pins on the unbuffered `scan_mode` net (3.25 ns), one lockup latch's clock pin at 62.7 ps |
| Cells | about 50,000 (60,942 logic cells at LANES = 6, doc/plan.rst) | 65,653 synthesized, 61,221 logic cells | the same synthesis |
| Outline | 237.6 x 153.36 um, at most 36,440 um2 | 36,438 um2 | 36,438 um2 |
| Starting utilization | 53% | 53.6% (`make check-utilization`) | 56.1% in sign-off's count |
| Burst interval, 400 coarse / zoomed bursts | 96 / 304 cycles | 96 / 304 | 96 / 304 |
| Drain of 5,760 beats | 6,000 cycles | 5,762 with one copy; a row of four 5,894, worst order 5,918, with upstream traffic 5,924 (`make row-bench`, runs/row-drain.rst) | same RTL |
| Stream pass-through latency | 3, equal in every copy | 3; 6 across the pair | same RTL |
| Line and branch coverage | 90% | fxc 99.9% and 98.6%; fxc_pair 99.9% and 99.3% | fxc 99.9% and 98.6% |
| Mutants caught | 26 of 30, 14 of 20 | fxc 29 of 30, 16 of 20; fxc_pair 28 of 30, 17 of 20 (runs/mutants.rst) | fxc 29 of 30, 16 of 20 |
| Clock insertion at SS | 350 ps at every flop, 250 to 350 ps at port registers, skew 80 ps | 258.6 to 317.1 ps, ports 258.6 to 305.1, skew 58.5 ps (`make check-clock`) | 280.6 to 353.9 ps (missed by 3.9 ps), ports 293.6 to 338.2, skew 73.3 ps |
| Global and detailed route | no overflow, no violation | none, 57 min on twelve threads | none, 63 min on twelve threads |
| DRC and LVS | clean | pass | pass |
| Static IR drop | 0.8% in the block, 1.2% in the pair | 0.44%; pair 0.59% and 0.66% by the pair's drop script | 0.48% |
| Power | recorded | 84.73 mW at TT on the bench workload | 85.10 mW |
| Liberty views | within 10 ps of the block's STA at SS, TT and FF | 1.43 ps over 1,594 arcs (`make check-liberty`) | 3.62 ps at SS, 2.52 at TT, 1.93 at FF over 1,594 arcs, with the constraints the views were written with |
| Scan across two copies, either clock 30 ps late | every chain shifts | round 6 loses a stage with the east copy late (`make scan-sim-pair`) | passes both ways on the routed netlist |
| Pair, flat timing with either copy 30 ps early | setup and hold at SS and FF, func and shift | hold -3.5 ps at FF on the seam's scan path (DR-21) | func: setup +9.3 ps, hold +1.6 ps; shift: hold +11.2 ps (with the constraints of DR-23) |
| Other own checks | pass | utilization, SLVT, four-state, Liberty views, latency pass | utilization 53.6%, SLVT 3.2%, four-state, latency, abutment pass |

## What is closed and what is open

Closed: the specification, the NumPy model and its vectors, the full RTL of
`fxc` and `fxc_pair` (frozen at commit 28d2469, doc/plan.rst, section RTL
freeze), the testbenches (eleven runs on `fxc`, ten on `fxc_pair`, a
four-copy row bench with upstream traffic, backpressure and two seeds), every
failing bench run ending with a non-zero status, coverage and mutants in CI,
the constraints of both modes, the flow of `fxc` from synthesis to a routed
GDS with lockup latches at the chain ends, a swap ECO that finds its cells
through the timer (the rerouting ECO, which never converged, is removed),
the hand-off views with the block's clock insertion on their clock pins,
the pair's flow to a routed GDS, the hand-off set (`make handoff-set`) and
the abutment check, and the integration notes. The repair margins come from
a measured gap between global-route estimates and the routed extraction,
which sign-off's extraction equals exactly (runs/extraction-gap.rst). CI runs
its independent steps side by side: 23 to 28 minutes for twelve steps on a
loaded machine at commits b8651c7 and 5fe8f3b (runs/ci.rst).

`fxc` was signed off on round 6 (SIGNOFF PASS, 28 checks). That hand-off
predates the lockup latches.

Open (sign-off items also in signoff/pending):
- Round 7, the first clean rebuild, ends SIGNOFF FAIL on `electrical` and
  `clocks`, and its own clock check finds the latest flops 3.9 ps past the
  350 ps cap (runs/clean-rebuild.rst): the flow's SDC held `scan_mode` at 0
  from placement on, so its port was never buffered, and each lockup latch
  took a leaf clock net that reaches across the block. The flow now frees
  `scan_mode` until the tree is built and clocks each latch from its chain's
  ungated clock; a working run of the fixed flow reached global route with
  +27.9 ps setup, +10.5 ps hold and no overflow, its tree back under the cap
  in the flow's estimate (runs/fxc-round-7.rst). A new round and a clean
  rebuild that is not interrupted are needed; the rebuild of round 7 ran its ECO stage and the steps after it at
  a later commit (b8651c7) than the flow (a91a569).
- DR-23: the lockup latches launch `scan_out` on the falling edge, and the
  scan ports' func-mode budgets do not count that half cycle. The pair's
  full sign-off on round 7's views missed setup by 242.9 ps at SS from
  `u_west/scan_out[4]` to `u_east/scan_in[4]` in func mode, where `scan_en`
  is 0 and no scan flop takes it. The func-mode constraints now declare
  those setup paths false, hold checks kept; with them the pair's slack
  check on the same views has no setup miss across the seam. No whole run
  has them yet.
- `fxc_pair` is not signed off. On round 7's views its sign-off ends SIGNOFF
  FAIL with 24 checks passed: `slack` (the seam's scan path of DR-23, since
  declared false in func mode), `electrical` (the copies' unbuffered
  `scan_mode`) and `levels` (the block's own run failed) (runs/pair-5.rst).
  Its outer ports' budgets count from the top's clock pin (sign-off's mean clock arrival leaves macros out, also with the
  copies' insertion stated on their Liberty clock pins, runs/views-insertion.rst),
  and the abutted seam nets have no wire to extract. These are 'tool:' rows;
  flat timing stands in. The pair's drop check passed on round 7's views
  only because sign-off gave each copy 0 W there. Under sign-off's load model
  no single chip-grid change brings the drop under 1.2%; two VSS M8 straps
  beside the copies' centre row with M8 at 2.0 um and M9 at 2.4 um would,
  and the grid is kept, since with the load spread along the pins it reads
  0.85% and 0.80% with the block's drop (runs/pair-drop-study.rst).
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
| `make pair-flow`, `make pair-timing`, `make pair-ir` | the pair from synthesis to GDS on the block's views, its timing with either copy 30 ps late, and its drop at the bump array |
| `make handoff`, `make eco-swap` | the routed block at the hand-off's thread counts, then the swap ECO, which finds the hold endpoints under its target through the timer and gives cells on their paths another threshold flavour of the same outline; written as the `eco` variant that is handed off |
| `make handoff-set`, `make check-abutment` | the set handed to chip integration in build/handoff, with a manifest; two copies' LEF abutted and every seam pin held to its partner |
| `make scan-sim-pair` | scan shift through two copies in a row, each copy's clock 30 ps late in turn |
| `python3 scripts/extraction_gap.py` | every endpoint of a routed database on the flow's and on sign-off's parasitics, and against the global-route estimate |
| `make drop-study` | the pair's drop under sign-off's load model for a set of chip-grid changes (runs/pair-drop-study.rst) |
| `make row-bench`, `make row-bench-negative` | four abutted copies in the worst case of the drain, and the same run failing at a 5,000-cycle limit |
| `make layout-image` | the pictures in runs/ from the flow's own final pictures |
| `make pair-bumps` | the pair's drop analysis at its bump array, and the bump list that sign-off reads |
| `make signoff` | both levels to GDS from a clean checkout, then side by side `signoff run` at both levels, and the views, the pair's flow and every own check on the routed results |
