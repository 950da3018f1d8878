# Markethill-FXC

Markethill-FXC is the cross-multiply and zoom macro of an eight-station
correlator ASIC. Each copy takes the bursts of up to 24 coarse channels from
the row's sample stream, forms all 36 baseline products into ping-pong
accumulator banks, zooms one channel with a 16-point FFT, and drains 1,440
results a boundary onto the row's result chain. The chip arrays sixteen
copies by abutment. The macro (`fxc`) is hardened on ASAP7 at 1.0 GHz with
eight SRAMs; `fxc_pair` is the two-copy abutted top.

![fxc after global placement](runs/fxc-place.png)

The specification is [doc/plan.rst](doc/plan.rst) with
[doc/interface.rst](doc/interface.rst); the review table is
[doc/design_review.rst](doc/design_review.rst).

## Targets and results

Placement figures come from commit 2528255 (round 4, runs/fxc-place-4.rst).
Clock-tree and global-route figures come from commit 30800da (round 3,
runs/fxc-cts-4.rst), whose flow is the current one. The pair's figures
come from commit c865c84 on stand-in views of that block (runs/pair-1.rst).
Bench, coverage and mutant figures come from the runs of this commit's RTL
(a clean CI run of e125578). All timing before routing is at SS in the functional mode (FF for hold) with scan flops, clock
gates, 5% OCV and 10% on the SRAMs; it rests on placement or global-route
parasitics and the typical-only SRAM models, so every figure is an estimate.

| Target | Limit | Result | From |
|---|---|---|---|
| core_clk setup at SS | 1.0 ns, WNS >= 0 | +0.2 ps after the tree; -0.4 ps on global routes, on the reset bound through the scan bypass only (every register path meets) | runs/fxc-cts-4.rst |
| Hold at FF | >= 0 | +4.6 ps after the tree (1,323 hold buffers), +5.0 ps on global routes | runs/fxc-cts-4.rst |
| Cells | about 50,000 | 65,534 synthesized (LANES = 6; 60,942 logic cells at the first count) | runs/lanes.rst |
| Starting utilization | 53% | 53% at placement, 55% after the tree | runs/fxc-cts-4.rst |
| Outline | about 3:2 | 237.6 x 153.36 um (1.55) | flow/fxc/config.mk |
| SLVT share | at most 35% | 3.2% of cells (5.7% of cell area) on the global-route database of round 3 | `make check-slvt` |
| Burst interval, 400 coarse bursts | 96 cycles | 96 | `signoff --only bench` |
| Burst interval, 400 zoomed bursts | 304 cycles | 304 | `signoff --only bench` |
| Drain of 5,760 beats | 6,000 cycles | 5,762 | `signoff --only bench` |
| Stream pass-through latency | 3, equal in every copy | 3 in every run; 6 across the pair | `signoff --only bench`, `make check-latency` |
| Line and branch coverage | 90% | fxc 99.9% lines, 98.6% branches; fxc_pair 99.9% and 99.3% (in CI) | `signoff --only coverage` |
| Mutants caught | 26 of 30, 14 of 20 | fxc 29 of 30 and 16 of 20; fxc_pair 27 of 30 and 17 of 20 | `signoff --only mutants` |
| Stream and chain port delays | 350 ps | in the SDC, against the registers' mean clock arrival | constraints/ |
| Clock insertion at every flop | 350 ps from the clock pin | 261.1 to 341.9 ps after the tree; 268.6 to 357.2 ps on global routes (missed) | runs/fxc-cts-4.rst |
| Insertion at port registers | 250 to 350 ps | 287.1 to 335.7 ps after the tree; 300.3 to 346.2 ps on global routes | runs/fxc-cts-4.rst |
| Clock skew | 80 ps | 80.8 ps after the tree, 88.6 ps on global routes (missed) | runs/fxc-cts-4.rst |
| Scan shift, nine chains | every chain flushes | all nine pass on the global-route netlist of round 3, with its clock tree and hold buffers (`make scan-sim`) | runs/scan-shift.rst |
| Four-state simulation | no control output unknown after reset | RTL and the global-route netlist of round 3 pass (`make four-state`) | runs/four-state.rst |
| Global route | no overflow | none after two extra iterations, M2 to M7 | runs/fxc-cts-4.rst |
| Detailed route | no violation | none, after 3 h 36 min on eight threads | runs/fxc-route-1.rst |
| Timing on extracted parasitics | setup and hold >= 0 | flow's final report: setup -13.97 ps (TNS -53.86 ps); hold -7.35 ps at FF on one output port | runs/fxc-route-1.rst |
| Pair, flat timing with 30 ps clock difference | setup and hold at SS and FF | met: +39.1 ps setup at SS, +4.7 ps hold at FF, both directions, on stand-in views of the block | runs/pair-1.rst |
| Static IR drop | 0.8% in the block, 1.2% in the pair | not run on a routed layout yet | |
| Liberty views | SS, TT, FF within 10 ps of the block's STA | written; the check failed on clock-to-output arcs of round 2's database (up to 84 ps), since fixed in the flow | `make views check-liberty` |

## What is closed and what is open

Closed: the specification, the NumPy model and its vectors, the full RTL of
`fxc` and `fxc_pair`, both testbenches (eleven runs on `fxc`, ten on
`fxc_pair`), coverage in CI at both levels, the constraints of both modes,
the flow of `fxc` through the clock tree and global route (floorplan, pins,
power grid, scan swap and stitch, the tree with its SRAM lead and
port-register window, timing repair at both corners), and the pair's flow to
a routed GDS with its chip grid and bump array on stand-in views of the
block. The RTL is frozen at commit 28d2469 (doc/plan.rst, section RTL
freeze). Make targets write every
hand-off view, run the own checks, and run the pair's flow.

Nothing is signed off yet. Open:
- Closure of `fxc` on extracted parasitics (-13.97 ps setup, -7.35 ps hold
  on one output port in the flow's final report) and its GDS. Its first
  detailed route ended with no violation after 3 h 36 min, most of it in
  three passes over M2 and M3 end-of-line and spacing
  (runs/fxc-route-1.rst).
- The views, the Liberty-versus-STA check and the own checks on the routed
  block; the scan and four-state simulations of the detail-routed netlist
  (both pass on the global-route netlist).
- The full `signoff run` of `fxc`, and of `fxc_pair` on the routed block.
  The pair's run on stand-in views passes 16 checks; its open items are in
  signoff/pending. Among them, a top without registers of its own has its
  port budgets counted from its clock pin against the copies' whole
  clock-to-output arcs, which sign-off cannot see past; the flat timing
  script, which sees the copies' registers, meets setup and hold.
- Clock skew (88.6 ps) and insertion (357.2 ps) on global routes.
- The pair's drop at the bump array with the block's real current spread.
- Five surviving mutants of `fxc` and six of `fxc_pair`, which we judge
  unreachable at the ports (runs/mutants.rst).
- The worst case of the row drain (DR-14) rests on the count in the plan; the
  single-copy bench cannot build four copies.
- The design is about 22% over the planned 50,000 logic cells.

## Running it

The test command is `make ci` (what `.ci/run` calls). It runs the model's
unit tests, the vector check, the unit benches, `signoff run --only
lock,design,bench,mutants,coverage` at both levels, the flow of `fxc`
through global placement with its own checks, `signoff run --early` on the
placed `fxc` and on the synthesized `fxc_pair`, and the floorplan check
(`scripts/check_floorplan.py`).

Tools it needs, all used where they are installed: the `signoff` command
(the project's sign-off; only SIGNOFF PASS is signed off),
OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), Yosys with
read_slang, Verilator 5, Python 3 with NumPy and pytest (`.ci/run`
installs Debian's `python3-pytest`).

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
| `make signoff` | both levels to GDS from a clean checkout, the views, `signoff run` at both levels and every own check on the routed results |
