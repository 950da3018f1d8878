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
The routed block is round 6, from the flow at commit 5451a99
(runs/fxc-round-6.rst, runs/fxc-signoff-2.rst), with the swap ECO of
runs/fxc-eco-2.rst; its sign-off run 3, on that hand-off, is the one in
runs/signoff.csv (commit fb53e70). The pair's figures come from its round 4
on the hand-off's views and GDS (runs/pair-4.rst, runs/pair-3.rst), whose
run is recorded beside the block's. Bench, coverage and mutant figures come
from the sign-off run of the block. Timing is at SS in the functional mode
(FF for hold) with scan flops, clock gates, 5% OCV and 10% on the
typical-only SRAM views.

| Target | Limit | Result | From |
|---|---|---|---|
| core_clk setup at SS | 1.0 ns, WNS >= 0 | +18.77 ps on sign-off's extraction, before and after the ECO | runs/fxc-signoff-2.rst, runs/fxc-eco-2.rst |
| Hold at FF | >= 0 | +0.29 ps after the swap ECO (-1.03 ps on one register path before it), on sign-off's extraction | runs/fxc-eco-2.rst |
| Slew | 320 ps data, 60 ps clock pins at TT | no data pin over; clock pins at most 37.1 ps | runs/fxc-signoff-2.rst |
| Cells | about 50,000 | 65,653 synthesized (LANES = 6; 61,221 logic cells in sign-off's count) | runs/lanes.rst |
| Starting utilization | 53% | 53.6% (`make check-utilization` on the routed database) | runs/fxc-signoff-2.rst |
| Outline | about 3:2 | 237.6 x 153.36 um (1.55) | flow/fxc/config.mk |
| SLVT share | at most 35% | 3.2% of cells (5.5% of cell area), routed database | `make check-slvt` |
| Burst interval, 400 coarse bursts | 96 cycles | 96 | runs/fxc-signoff-2.rst |
| Burst interval, 400 zoomed bursts | 304 cycles | 304 | runs/fxc-signoff-2.rst |
| Drain of 5,760 beats | 6,000 cycles | 5,762 with one copy; 5,894 for a row of four in the plan's worst case, 5,918 in the worst order (`make row-bench`) | runs/fxc-signoff-2.rst, runs/row-drain.rst |
| Stream pass-through latency | 3, equal in every copy | 3 in every run; 6 across the pair, 12 across a row of four | runs/fxc-signoff-2.rst, `make check-latency`, runs/row-drain.rst |
| Line and branch coverage | 90% | fxc 99.9% lines, 98.6% branches; fxc_pair 99.9% and 99.3% (in CI) | `signoff --only coverage` |
| Mutants caught | 26 of 30, 14 of 20 | fxc 29 of 30 and 16 of 20; fxc_pair 27 of 30 and 17 of 20 | runs/mutants.rst |
| Stream and chain port delays | 350 ps | in the SDC, against the registers' mean clock arrival | constraints/ |
| Clock insertion at every flop | 350 ps from the clock pin | 258.6 to 317.1 ps on extracted parasitics (`make check-clock`) | runs/fxc-signoff-2.rst |
| Insertion at port registers | 250 to 350 ps | 258.6 to 305.1 ps, extracted | runs/fxc-signoff-2.rst |
| Clock skew | 80 ps | 58.5 ps, extracted | runs/fxc-signoff-2.rst |
| Global route | no overflow | none after two extra iterations, M2 to M7 | runs/fxc-round-6.rst |
| Detailed route | no violation | none, after 57 min on twelve threads | runs/fxc-signoff-2.rst |
| DRC and LVS | clean | pass in the sign-off run (the kit's deck on the windows that sign-off draws; LVS by tracing metal to pins) | runs/fxc-signoff-2.rst |
| Static IR drop | 0.8% in the block, 1.2% in the pair | block 0.44% (3.05 mV); pair 0.59% (VDD) and 0.66% (VSS) by the pair's drop script with each copy's load spread along its pins, 1.55% and 2.02% in sign-off, whose model hangs each copy's load on one node a pin ('tool:' row) | runs/fxc-signoff-2.rst, runs/pair-3.rst |
| Power | recorded | 84.73 mW at TT on the bench workload | runs/fxc-signoff-2.rst |
| Liberty views | SS, TT, FF within 10 ps of the block's STA | largest difference 1.43 ps over 1,594 arcs (`make check-liberty`) | runs/fxc-signoff-2.rst |
| Pair, flat timing with 30 ps clock difference | setup and hold at SS and FF | setup +19.0 ps at SS; hold -3.5 ps at FF with the west copy early, on the scan chain across the seam (missed) | runs/pair-3.rst |
| Scan shift, nine chains | every chain flushes | all nine pass on the detail-routed netlist (`make scan-sim`) | runs/fxc-signoff-2.rst |
| Four-state simulation | no control output unknown after reset | RTL and the detail-routed netlist pass (`make four-state`) | runs/fxc-signoff-2.rst |

## What is closed and what is open

Closed: the specification, the NumPy model and its vectors, the full RTL of
`fxc` and `fxc_pair`, both testbenches (eleven runs on `fxc`, ten on
`fxc_pair`) and a four-copy row bench for the worst-case drain, coverage in
CI at both levels, the constraints of both modes, the flow of `fxc` from
synthesis to a routed GDS with no router violation (floorplan, pins, power
grid with its own grid over the staging register files, scan swap and
stitch, the tree with its SRAM lead, branch balance and port-register
window, timing repair at both corners with margins), a scripted swap ECO,
the hand-off views with their Liberty check, and the pair's flow to a routed
GDS with the block's GDS merged in. The RTL is frozen at commit 28d2469
(doc/plan.rst, section RTL freeze). Make targets write every hand-off view,
run the own checks, and run the pair's flow.

`fxc` is signed off: sign-off run 3 of its hand-off (the routed database of
round 6 with the swap ECO) ends SIGNOFF PASS with 28 checks passed and its
figures recorded in runs/signoff.csv (runs/fxc-eco-2.rst). Its own checks
(clock insertion, utilization, SLVT share, Liberty views, scan shift,
four-state) pass on the routed database.

Open (each sign-off item is in signoff/pending):
- `fxc_pair` is not signed off. Its run on the hand-off ends SIGNOFF OPEN
  with 25 checks passed, `levels` among them, and its figures recorded in
  runs/signoff.csv; what stays open is under 'tool:' rows (runs/pair-4.rst).
- At the pair, sign-off counts the outer ports' budgets from the top's clock
  pin, since its mean clock arrival leaves macros out: hold at the inputs
  reads about -140 ps at FF and output setup -1.56 ps at SS, both from the
  copies' own tree insertion. The abutted seam nets have no wire to extract,
  and the drop check hangs each copy's power on one node of each M7 pin.
  These are 'tool:' rows; the flat timing script and the pair's drop script
  (0.59% and 0.66% with the block's 0.44%) stand in.
- Flat timing of the pair at FF misses hold by 3.5 ps with the west copy's
  clock 30 ps early, on the scan chain from the west copy's `scan_out` to the
  east copy's `scan_in`: the scan ports budget no hold for the copies' clock
  difference. A lockup latch at each scan output, or the stream's -60 ps
  minimum output delay on the scan outputs, closes it in a new flow round.
- Five surviving mutants of `fxc` and six of `fxc_pair`, each traced in
  runs/mutants.rst; the benches do not kill them yet.
- The row bench covers one worst-case arrangement with one data seed, no
  upstream traffic and no backpressure (runs/row-drain.rst).
- The design is about 22% over the planned 50,000 logic cells.

## Running it

The test command is `make ci` (what `.ci/run` calls). It runs the model's
unit tests, the vector check, the unit benches, `signoff run --only
lock,design,bench,mutants,coverage` at both levels, the four-copy row bench, the flow of `fxc`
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
| `make handoff`, `make eco-swap` | the routed block with the cell swaps of flow/fxc/eco/swaps.tcl, written as the `eco` variant that is handed off |
| `make eco` | the rerouting ECO stage (repair on extracted parasitics, reroute), written as the `eco-route` variant; its reroute does not converge yet |
| `make row-bench`, `make row-bench-negative` | four abutted copies in the worst case of the drain, and the same run failing at a 5,000-cycle limit |
| `make layout-image` | the pictures in runs/ from the flow's own final pictures |
| `make pair-bumps` | the pair's drop analysis at its bump array, and the bump list that sign-off reads |
| `make signoff` | both levels to GDS from a clean checkout, the views, `signoff run` at both levels and every own check on the routed results |
