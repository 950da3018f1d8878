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

Placement figures come from commit 2528255 (round 4, runs/fxc-place-4.rst),
clock-tree and global-route figures from commit 52ae724
(runs/fxc-cts-*.rst); bench, coverage and mutant figures from the runs of
this commit's RTL. Placement figures are at SS in the functional mode with
scan flops, clock gates, 5% OCV, 10% on the SRAMs and ideal clocks; they
rest on the typical-only SRAM models and are estimates.

| Target | Limit | Result | From |
|---|---|---|---|
| core_clk setup at SS | 1.0 ns, WNS >= 0 | +72.1 ps after global placement (TNS 0); +89.4 ps in a clean CI run of the current RTL | runs/runs.rst |
| Hold at FF | >= 0 | -2.3 ps after the first tree, -19.3 ps at global route (repair stalled) | runs/fxc-cts-2.rst, -3.rst |
| Cells | about 50,000 | 64,245 after placement (LANES = 6; 60,942 logic cells at the first count) | runs/lanes.rst |
| Starting utilization | 53% | 54% after placement | runs/fxc-place-4.rst |
| Outline | about 3:2 | 237.6 x 153.36 um (1.55) | flow/fxc/config.mk |
| SLVT share | at most 35% | 0% after placement (LVT only) | runs/fxc-place-*.rst |
| Burst interval, 400 coarse bursts | 96 cycles | 96 | `signoff --only bench` |
| Burst interval, 400 zoomed bursts | 304 cycles | 304 | `signoff --only bench` |
| Drain of 5,760 beats | 6,000 cycles | 5,762 | `signoff --only bench` |
| Stream pass-through latency | 3, equal in every copy | 3 in every run | `signoff --only bench` |
| Line and branch coverage | 90% | fxc 99.9% lines, 98.6% branches; fxc_pair 99.9% and 99.3% | `signoff --only coverage` |
| Mutants caught | 26 of 30, 14 of 20 | fxc 29 of 30 and 16 of 20; fxc_pair 27 of 30 and 17 of 20 | `signoff --only mutants` |
| Stream and chain port delays | 350 ps | in the SDC; met at placement with ideal clocks | constraints/ |
| Clock insertion and skew | 350 ps, 250 to 350 ps at ports, 80 ps | missed: 301.9 to 374.6 ps; port registers 314.9 to 334.6 ps; skew 72.7 ps | runs/fxc-cts-2.rst |
| Scan shift, nine chains | every chain flushes | all nine pass on the placed netlist (`make scan-sim`) | runs/scan-shift.rst |
| Four-state simulation | no control output unknown after reset | RTL and placed netlist pass (`make four-state`) | runs/four-state.rst |
| Static IR drop | 0.8% | not run yet | |
| Routing layers | M1 to M7 | global route on M2 to M7 without overflow; not detail-routed | runs/fxc-cts-3.rst |
| Liberty views, pair closure | SS, TT, FF within 10 ps | not built yet | |

## What is closed and what is open

Closed: the specification, the NumPy model and its vectors, the full RTL of
`fxc` and `fxc_pair`, both testbenches (eleven runs on `fxc`, ten on
`fxc_pair`), the constraints of both modes, the flow of `fxc` through global
placement with the floorplan, pins, power grid, scan swap and stitch, setup at
SS after placement, the scan shift and four-state simulations of the placed
netlist, and the synthesis of `fxc_pair` with its early sign-off.
Nothing is signed off yet: the full `signoff run` needs the routed design.

Open:
- A clock tree within the 350 ps cap (the latest gated branches are about
  25 ps late), hold repair that converges at global route, detailed routing,
  GDS, the views (LEF, Liberty at SS, TT and FF,
  netlist, SPEF, SDC) and the full sign-off run at both levels.
- Flat timing of the pair, and the own scripts for insertion, skew, SLVT
  share and IR that the requirements ask for; the scan and four-state
  simulations must be repeated on the routed netlist.
- The pair's own flow; `fxc_pair` is checked at synthesis only.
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
| `make scan-sim` | shifts through all nine scan chains of the placed netlist |
| `make four-state` | Icarus from an unknown start, on the RTL and the placed netlist |
| `make pair-synth` | synthesizes `fxc_pair` with both copies as black boxes |
| `make -f tests/unit/unit.mk unit` | unit benches of the datapath |
| `python3 tests/gen_cases.py` | writes the vectors in tests/cases |
