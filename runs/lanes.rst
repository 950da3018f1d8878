Lane count from the first synthesis
===================================

The number of lanes is set within 6 to 8 so that the cell count comes
nearest 50,000. The same RTL was synthesized three times with the flow's own
synthesis step (``make synth``, LVT at WC, the flow's ABC script), changing
only the top parameter (``VERILOG_TOP_PARAMS="LANES 7"`` and ``"LANES 8"``
with their own ``FXC_WORK`` folders). Counts are from ``synth_stat.txt``;
logic cells leave out buffers, tie cells and SRAMs.

====== ============ ======== ============= ====== ====== ==================
LANES  All cells    Logic    Flip-flops    SRAMs  Banks  Area (um2, SRAMs
                                                         included)
====== ============ ======== ============= ====== ====== ==================
6      65,267       60,942   11,817        8      6      17,354
7      70,136       65,475   12,929        10     8      20,824
8      75,076       70,115   13,533        10     8      21,413
====== ============ ======== ============= ====== ====== ==================

Every lane count is above 50,000, and each added lane adds about 4,500 logic
cells (its multiplier, shift and sums), with a fourth accumulator pair at 7
and 8. Six lanes come nearest, and they also give the eight SRAMs of the
specification, so ``LANES = 6`` stays. The design is about 22% over the
planned 50,000 logic cells. The main shares, from the unit synthesis of each
module, are the FFT (about 25,000 cells, 4,617 flops, of which 2,048 hold the
captured burst and 768 the Z store) and the six lanes (about 3,000 cells
each).

The LANES = 6 row is the synthesis of placement round 2
(``runs/fxc-place-2.rst``); the 7 and 8 rows ran on the same RTL.
