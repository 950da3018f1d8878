Own checks seen to fail
=======================

Each check that the project writes was run once on a bad input, and failed
there. The bad inputs were copies or edits outside the repository.

============================== ========================================== ==========================================
Check                          Bad input                                  What it printed
============================== ========================================== ==========================================
``scripts/check_floorplan.py`` placed database with ``stream_out_data[5]`` exit 1: "stream_in_data[5] and
                               moved one M4 track up                      stream_out_data[5] sit at 25.404 and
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
============================== ========================================== ==========================================

The supply check also stopped two real flow runs, on tie cells placed off the
rows and on unconnected placement buffers, both since fixed in the flow.
