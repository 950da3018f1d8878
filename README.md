# Markethill-FXC

Markethill-FXC is the cross-multiply and zoom macro of an eight-station
correlator ASIC. Each copy takes the bursts of up to 24 coarse channels from
the row's sample stream, forms all 36 baseline products into ping-pong
accumulator banks, zooms one channel with a 16-point FFT, and drains 1,440
results a boundary onto the row's result chain. The chip arrays sixteen
copies by abutment. The macro (`fxc`) is hardened on ASAP7 at 1.0 GHz with
eight SRAMs; `fxc_pair` is the two-copy abutted top.

![fxc, detail-routed](runs/fxc-layout.png)

The specification is [doc/plan.rst](doc/plan.rst) with
[doc/interface.rst](doc/interface.rst); the review table is
[doc/design_review.rst](doc/design_review.rst).

## Targets and results

Placement figures come from commit 2528255 (round 4, runs/fxc-place-4.rst).
The routed block comes from the flow at commit c0e0dde (round 4:
runs/fxc-cts-5.rst, runs/fxc-route-2.rst), and its sign-off run from commit
ae9c872 (runs/fxc-signoff-1.rst), on that routed database. The pair's figures come from the same commit on that block's views
and GDS (runs/pair-2.rst). Bench, coverage and mutant figures come from the
sign-off run of the block. Timing is at SS in the functional mode (FF for
hold) with scan flops, clock gates, 5% OCV and 10% on the typical-only SRAM
views.

| Target | Limit | Result | From |
|---|---|---|---|
| core_clk setup at SS | 1.0 ns, WNS >= 0 | -29.19 ps on extracted parasitics (8 endpoints); +2.3 ps between registers on global routes | runs/fxc-signoff-1.rst |
| Hold at FF | >= 0 | -5.12 ps on 13 outputs, -2.0 ps on one scan input, extracted | runs/fxc-signoff-1.rst |
| Slew | 320 ps data, 60 ps clock pins at TT | 55 data pins over at SS (386.1 ps), 6 clock pins at 61.5 ps | runs/fxc-signoff-1.rst |
| Cells | about 50,000 | 65,653 synthesized (LANES = 6; 60,942 logic cells at the first count) | runs/lanes.rst |
| Starting utilization | 53% | 53.6% (`make check-utilization` on the routed database) | runs/fxc-cts-5.rst |
| Outline | about 3:2 | 237.6 x 153.36 um (1.55) | flow/fxc/config.mk |
| SLVT share | at most 35% | 3.2% of cells (5.6% of cell area), routed database | `make check-slvt` |
| Burst interval, 400 coarse bursts | 96 cycles | 96 | runs/fxc-signoff-1.rst |
| Burst interval, 400 zoomed bursts | 304 cycles | 304 | runs/fxc-signoff-1.rst |
| Drain of 5,760 beats | 6,000 cycles | 5,762 | runs/fxc-signoff-1.rst |
| Stream pass-through latency | 3, equal in every copy | 3 in every run; 6 across the pair | runs/fxc-signoff-1.rst, `make check-latency` |
| Line and branch coverage | 90% | fxc 99.9% lines, 98.6% branches; fxc_pair 99.9% and 99.3% (in CI) | `signoff --only coverage` |
| Mutants caught | 26 of 30, 14 of 20 | fxc 29 of 30 and 16 of 20; fxc_pair 27 of 30 and 17 of 20 | runs/mutants.rst |
| Stream and chain port delays | 350 ps | in the SDC, against the registers' mean clock arrival | constraints/ |
| Clock insertion at every flop | 350 ps from the clock pin | 252.5 to 327.4 ps on extracted parasitics (`make check-clock`) | runs/fxc-route-2.rst |
| Insertion at port registers | 250 to 350 ps | 266.2 to 293.8 ps, extracted | runs/fxc-route-2.rst |
| Clock skew | 80 ps | 74.9 ps, extracted | runs/fxc-route-2.rst |
| Global route | no overflow | none after three extra iterations, M2 to M7 | runs/fxc-cts-5.rst |
| Detailed route | no violation | none, after 1 h 20 min on ten threads | runs/fxc-route-2.rst |
| DRC and LVS | clean | pass in the sign-off run (the kit's deck on the windows that sign-off draws; LVS by tracing metal to pins) | runs/fxc-signoff-1.rst |
| Static IR drop | 0.8% in the block, 1.2% in the pair | block 1.56% (VDD) and 1.58% (VSS); pair 1.55% and 2.01% (missed) | runs/fxc-signoff-1.rst, runs/pair-2.rst |
| Power | recorded | 84.65 mW at TT on the bench workload | runs/fxc-signoff-1.rst |
| Liberty views | SS, TT, FF within 10 ps of the block's STA | largest difference 1.44 ps over 1,594 arcs (`make check-liberty`) | runs/pair-2.rst |
| Pair, flat timing with 30 ps clock difference | setup and hold at SS and FF | hold met (+0.6 ps at FF); setup -28.9 ps, the block's own miss | runs/pair-2.rst |
| Scan shift, nine chains | every chain flushes | all nine pass on the detail-routed netlist (`make scan-sim`) | runs/scan-shift.rst |
| Four-state simulation | no control output unknown after reset | RTL and the detail-routed netlist pass (`make four-state`) | runs/four-state.rst |

## What is closed and what is open

Closed: the specification, the NumPy model and its vectors, the full RTL of
`fxc` and `fxc_pair`, both testbenches (eleven runs on `fxc`, ten on
`fxc_pair`), coverage in CI at both levels, the constraints of both modes,
the flow of `fxc` from synthesis to a routed GDS with no router violation
(floorplan, pins, power grid, scan swap and stitch, the tree with its SRAM
lead and port-register window, timing repair at both corners), the hand-off
views with their Liberty check, and the pair's flow to a routed GDS with the
block's GDS merged in. A whole sign-off run of the routed block passes 24
checks (DRC, LVS, equivalence, gate-level simulation and crossings among
them), and one of the pair passes 23 on the block's routed views. The clock insertion, skew and port
window meet their limits on extracted parasitics. The RTL is frozen at
commit 28d2469 (doc/plan.rst, section RTL freeze). Make targets write every
hand-off view, run the own checks, and run the pair's flow.

Nothing is signed off yet. Open (each sign-off item is in signoff/pending):
- Setup (-29.19 ps), hold (-5.12 ps) and slew (55 pins) of the routed block.
  The scripted ECO stage (`make eco`) read the same figures as the sign-off
  and repaired them, but its reroute lost pin access on untouched nets and
  did not converge in three attempts (runs/fxc-eco-1.rst). The next round
  adds setup, slew and output-hold margins to the global-route repair.
- Clock-pin slew at TT, 61.5 ps against 60 ps on six drain flops behind two
  70 um leaf nets.
- Static drop: 1.56% in the block against 0.8%, 2.01% in the pair against
  1.2%. The block's grid needs more via cuts and wider M5 straps, and the
  pair's bumps a closer pitch; both are a new floorplan round.
- At the pair, hold at the outer inputs is counted from the top's clock pin
  against the copies' hold arcs, since the sign-off's mean clock arrival
  leaves macros out, and the abutted seam nets have no wire to extract. Both
  are 'tool:' rows. The flat timing script stands in for the first and meets
  hold.
- The tree of round 5 (commit d8abc43) takes out late delay buffers: on
  global routes it gives 283.9 to 335.6 ps and 51.7 ps of skew, against
  278.1 to 352.1 ps and 74.0 ps for the routed tree (runs/fxc-cts-6.rst). It
  has not been routed.
- `--record` of both levels, once the block's own run passes.
- Five surviving mutants of `fxc` and six of `fxc_pair`, each traced in
  runs/mutants.rst; the benches do not kill them yet.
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
| `make eco` | the ECO stage on the routed block (repair on extracted parasitics, reroute), written as the `eco` variant; its reroute does not converge yet |
| `make layout-image` | the pictures in runs/ from the flow's own final pictures |
| `make pair-bumps` | the pair's drop analysis at its bump array, and the bump list that sign-off reads |
| `make signoff` | both levels to GDS from a clean checkout, the views, `signoff run` at both levels and every own check on the routed results |
