Scan shift simulation of fxc
============================

All nine scan chains of the placed fxc were flushed in a gate-level simulation,
since sign-off does not trace chains. ``make scan-sim`` runs
``scripts/scan_shift.py`` on the placed database and the chain record
(``scan_chains.txt``) that the stitching step wrote.

The netlist is written by OpenROAD from ``3_place.odb``. It holds 64,245
cells besides the 4,894 taps, with 12,358 SDFHx1 scan flops, 156 ICGx1 clock
gates, the four reset synchronizer flops and the eight SRAMs. Only LVT cells
are used. Their models come from the TT Liberty through Yosys
``read_liberty``. The clock gate, which that reader leaves out, has a model
written here (a latch that is open while the clock is low and passes either
enable), and the SRAMs use the behavioural models in ``sim/``. Icarus
simulates it with zero delay.

Shift mode
----------

- ``scan_mode`` and ``scan_en`` are held at 1, and both resets are held high
  (the synchronizers are bypassed in scan mode).
- ``core_clk`` and ``apb_clk`` share one 10 ns clock, in phase.
- Every chain gets its own pseudo-random bits from a fixed seed, so a wrong
  length, a short between chains or a wrong inversion shows in the stream.
- The flops start unknown. The run lasts 1,795 cycles, which is the longest
  chain plus 256.

Two things are compared for each chain. The first is ``scan_out`` at every
falling edge once the chain is full, against the bits sent one chain length
earlier with the record's end inversion. The second is the QN of every flop
in the last 16 cycles, against its position and inversion in the record, which
catches flops that the record lists in the wrong order.

Results
-------

===== ======== ===== ============== ================ ======
Chain Clock    Flops End inversion  Bits at scan_out Result
===== ======== ===== ============== ================ ======
0     core_clk 1538  0              259              PASS
1     core_clk 1538  0              259              PASS
2     core_clk 1538  0              259              PASS
3     core_clk 1538  0              259              PASS
4     core_clk 1538  0              259              PASS
5     core_clk 1538  0              259              PASS
6     core_clk 1538  0              259              PASS
7     core_clk 1539  1              258              PASS
8     apb_clk  53    1              1744             PASS
===== ======== ===== ============== ================ ======

Every flop also matched the record at all 16 snapshots. The run took 84 to
88 s on one core, of which compiling took about 13 s and simulation about a
minute.

::

   PASS chain 7: 1539 flops, 258 bits at scan_out[7] and every flop at 16 cycles
   PASS chain 8: 53 flops, 1744 bits at scan_out[8] and every flop at 16 cycles
   PASS: 9 chains

Bad inputs
----------

Each bad input was an edited copy under the build folder, passed with
``--chains`` or ``--netlist``, except the missing record, which was a path
that does not exist.

- Swapped record: flops 700 and 701 of chain 3 traded names in the record.
- Open scan input: the SI pin of flop 400 of chain 5 left unconnected in the
  netlist.
- Missing record: no chain record at the given path.
- Unknown cell: one inverter in the netlist renamed to a master without a
  model.

Each run exited with 1.

================= ================================================================
Bad input         What it printed
================= ================================================================
Swapped record    FAIL chain 3: 1538 flops, 0 of 259 bits wrong at scan_out[3],
                  2 flops off the record, first at 700
                  u_fft.row_real[0][3]$_DFF_P_
Open scan input   FAIL chain 5: 1538 flops, 259 of 259 bits wrong at scan_out[5]
                  (first at cycle 1537), 1138 flops off the record, first at
                  400 u_fft.entry_sample[81]$_DFF_P_
Missing record    FAIL: /tmp/none.txt is missing
Unknown cell      FAIL: iverilog exited with 2
================= ================================================================

Note that the swap leaves the port stream correct, so only the flop snapshot
sees it.

Global-route netlist of round 3
-------------------------------

``make scan-sim FXC_SIM_ODB=.../5_1_grt.odb`` repeated the run on the
globally routed database of clock-tree round 3 (runs/fxc-cts-4.rst), whose
chains keep each clock gate's flops together and whose netlist holds the
clock tree, the SRAM clock buffers and the hold buffers::

   PASS chain 0: 1538 flops, 259 bits at scan_out[0] and every flop at 16 cycles
   ...
   PASS chain 7: 1539 flops, 258 bits at scan_out[7] and every flop at 16 cycles
   PASS chain 8: 53 flops, 1744 bits at scan_out[8] and every flop at 16 cycles
   PASS: 9 chains

Detail-routed netlist
---------------------

``make scan-sim FXC_SIM_ODB=.../base/6_final.odb`` on the detail-routed
database of round 4, with fill and decap cells left out of the netlist::

   PASS chain 0: 1538 flops, 259 bits at scan_out[0] and every flop at 16 cycles
   ...
   PASS chain 8: 53 flops, 1744 bits at scan_out[8] and every flop at 16 cycles
   PASS: 9 chains

The ECO variant adds hold buffers on some shift paths; it has not been
simulated.

Not checked
-----------

- Shift timing. The simulation has no delays, so hold on the shift paths is
  left to static timing in the shift mode.
- Capture, and the SLVT and RVT models, which this netlist does not use.

Correction: a constant pattern
------------------------------

The pattern generator seeded a new generator for every bit, so each chain
shifted one constant bit rather than pseudo-random bits. The runs above and
those of the routed rounds up to round 6 therefore checked each chain's
inversions and its flops' order against the record, but not its length: an
offset of whole cycles left a constant stream unchanged. One generator a chain
fixes it. With the fix, the placed database of round 7 (lockup latches at the
chain ends) passes all nine chains, and the two-copy runs below fail on a
one-cycle offset.

Two copies in a row
-------------------

``make scan-sim-pair`` shifts through two copies joined as the pair joins
them, so that every chain runs through the west copy and then the east one
(3,076 to 3,078 flops, 106 on apb_clk), with one copy's clocks 30 ps after the
other's. Cells have no delay, so a copy clocked late takes whatever its
neighbour's ``scan_out`` shows at that moment: without a lockup latch it takes
the new bit and the chain loses a stage.

===================================== ============ ============ ==============
Netlist                               West late    East late    East 5,030 ps
                                                                late
===================================== ============ ============ ==============
Round 6, routed, no lockup latch      9 pass       9 fail       not run
Round 7, placed, lockup latches       9 pass       9 pass       9 fail
===================================== ============ ============ ==============

Round 6's record has no lockup lines, so it was given a copy of the record
that names each chain's last flop in their place. With the east copy late,
chain 8 read 1,635 of 3,230 bits wrong from cycle 106, one cycle after the
chain fills, as a lost stage predicts. With the lockup latch the east copy
still takes the old bit, since ``scan_out`` changes only after the falling
edge; more than half a cycle late (5,030 ps at the 10 ns shift clock) it takes
the new one, and every chain fails. Each run took 4 to 10 minutes on one core.

::

   FAIL chain 8: 106 flops, 1635 of 3230 bits wrong at scan_out[8] (first at cycle 106)
   PASS chain 8: 106 flops, 3230 bits at scan_out[8] and the east copy 30 ps late
