Own checks seen to fail
=======================

Each check that the project writes was run once on a bad input, and failed
there. The bad inputs were copies or edits outside the repository.

============================== ========================================== ==========================================
Check                          Bad input                                  What it printed
============================== ========================================== ==========================================
``scripts/check_floorplan.py`` placed database with the pin of            exit 1: "stream_in_data[5] and
                               ``stream_out_data[5]`` one M4 track up     stream_out_data[5] sit at 25.404 and
                                                                          25.596 um"
Flow: names in the SDC         a port name with a typo                    the flow stopped at the SDC read
Flow: ``check_setup``          APB outputs without an output delay        the flow stopped after floorplan
Flow: macro check              a bank moved onto its neighbour            the flow stopped after macro placement
Flow: supply check             an open VDD pin                            the flow stopped after the grid
Flow: placement check          an overlapping cell                        the flow stopped after detailed placement
``scripts/scan_shift.py``      chain record with two flops of chain 3     exit 1: "FAIL chain 3: ... 2 flops off
                               swapped; a netlist with one SI pin open    the record"; "FAIL chain 5: ... 259 of
                                                                          259 bits wrong"
``scripts/four_state.py``      RTL with a valid flop's reset removed;     "chain_out_valid is x in core cycle 82";
                               netlist with a valid or data flop open     1,956 and 338 errors; exit 1
Unit benches                   a corrupted expected value in each         ``make -f tests/unit/unit.mk
                                                                          unit-negative``: all five fail
Model unit tests               the model's table lookup reversed          the channel-sharing test failed
Vector check in CI             a committed ``tests/cases/scaler`` file    exit 1, with the file named in the diff
                               with one digit changed
``scripts/clock_insertion.py`` ``stream_out_valid``'s register moved onto "FAIL: 2 port registers outside 250 to
                               the core_clk root net                      350 ps ... (21.2 ps)", skew 362.2 ps
``scripts/utilization.py``     start database without both staging SRAMs  "utilization at the start is 48.2%,
                               and one bank                               outside 52% to 54%"
``scripts/slvt_share.py``      two of every five LVT cells made SLVT      "41.6% of the cells are SLVT, limit 35%"
``scripts/stream_latency.py``  RTL copy whose stream pipe lost its middle u_west 2, u_east 2, pair 4 cycles, FAIL
                               stage
``scripts/compare_liberty``    a Liberty with one setup arc moved by      "setup of stream_in_valid (rise) to
                               +20 ps; a removed hold arc; a truncated    core_clk (rise) ... difference +20.0 ps";
                               file; a renamed cell; a missing file; a    each of the others fails with its own
                               cut-off sta run; a SPEF without half its   message (``make test-views``, 10 tests)
                               nets
``make pair-ir`` (pair drop)   round 2's routed pair with round 4's       "Drop VSS: grid 0.248% ..., with the
                               block drop of 1.58%, the block's real      block's 1.58% 1.828%, over the 1.20%
                               miss                                       budget"; the flow's run step failed
``make eco-swap``              a SPEF with every other net removed; a     stopped after the SPEF read, no database
                               setup margin of 1,000 ps                   written; "the swaps leave 2 hold
                                                                          endpoints under the 1 ps target"
``scripts/extraction_gap.py``  a missing SPEF; a SPEF with half its       "... is missing", exit 1; "leaves 34057
                               nets; an SDC without clocks                loaded drivers ... without
                                                                          parasitics"; "no hold endpoint is timed"
``scripts/check_floorplan.py`` round 6's placed database, whose chains    "chain 0 ends through 0 lockup latches"
(lockup latch)                 end without a lockup latch                 and eight more, exit 1
``scripts/scan_shift.py``      round 6's routed netlist (no lockup        "FAIL chain 8: 106 flops, 1635 of 3230
``--pair-late``                latch), east copy 30 ps late; round 7's    bits wrong"; "FAIL: 9 of 9 chains"
                               netlist, east copy 5,030 ps late
Bench exit status              a wrong expected result in ``workload``    exit 1 with "BENCH FAIL" at both levels
                               and ``pair_workload``                      (``tests/own/bench_exit``)
``scripts/check_abutment.py``  a LEF with ``stream_in_data[5]`` one       fails on each of eight bad inputs
                               M4 track north; a pin on another           (``tests/own/abutment_moved_pin.py``,
                               layer; a removed pin; a moved              runs/handoff-set.rst)
                               pin-order row; four unreadable inputs
``scripts/flat_timing.py``     the block's SPEF with its nets cut         "67552 loaded drivers have no
                                                                          parasitics" (runs/handoff-set.rst)
LEF check of the views         a LEF without one pin; VSS moved off M7    fails, naming the pin or the layer
============================== ========================================== ==========================================

The clock insertion, utilization, SLVT and latency cases run with ``make
own-negative`` on the flow's own clock-tree database; on round 4's they
failed as listed (insertion 366.6 ps and one port register at 0.0 ps for the
moved register). The Liberty and LEF cases run with ``make test-views``.
The flat timing script also failed on the real hold miss of round 6's pair
(DR-21).

The supply check also stopped two real flow runs, on tie cells placed off the
rows and on unconnected placement buffers, both since fixed in the flow.
