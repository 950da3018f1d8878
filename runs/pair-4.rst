fxc_pair, round 4 (hand-off views)
==================================

Round 4 repeats round 3 (runs/pair-3.rst) on the hand-off: the views of the
block's eco variant (runs/fxc-eco-2.rst), each Liberty corner written in a
session of its own and within 1.43 ps of the block's STA on every arc, and
that variant's GDS. ``make pair-flow`` ran from synthesis to GDS on four
threads in 11 min; the router ended with no violation.

Sign-off
--------

``signoff run signoff/fxc_pair.toml --record -j 8`` (every check, 32 min,
most of it DRC on 180 of 900 windows) gave::

   PASS  lock, size, structure, equiv, grid, placement, design, electrical, corners,
         rtl, crossings, sdc, macros, routing, power, bench, gatesim, coverage,
         clocks, constrained, exceptions, lvs, mutants, drc, levels
   N/A   frozen, antenna, rebuilt, goals, faults, record (14 figures written)
   OPEN  slack, parasitics, ir
   SIGNOFF OPEN fxc_pair (not signed off): 25 passed; open: ir, parasitics, slack

``levels`` now passes, since the block's own run on the same GDS and RTL
(sign-off run 3) ends SIGNOFF PASS. The run wrote the pair's 14 main figures
to runs/signoff.csv.

=================================== ===================
Figure                              Value
=================================== ===================
Power (two copies at 84.73 mW)      169.64 mW
Setup slack (output, 'tool:' row)   -1.56 ps
Hold slack (inputs, 'tool:' row)    -186.8 ps at SS
Stream latency across the pair      6 cycles
Top's own cells (port buffers)      638
Core area                           85,570 um2
Signal wire of the top              11,174 um
=================================== ===================

Every failure is under a 'tool:' row of signoff/pending:

- Input hold (-186.8 ps at SS, -140.0 ps at FF) and output setup (-1.56 ps
  at SS, ``u_east/stream_out_head[0]``): the pair has no register of its own
  and sign-off's mean clock arrival leaves macros out, so the outer ports'
  budgets count from the top's clock pin, while the copies' arcs hold their
  own trees of about 290 ps at SS.
- Parasitics: the 227 seam nets join abutted pins with no wire.
- Drop, 1.55% (VDD) and 2.02% (VSS): each copy's 84.73 mW hangs on one node of
  each of its M7 pins at the copy's centre. The pair's drop script with the
  load spread along the pins reads 0.59% and 0.66%, the block's own 0.44%
  included (runs/pair-3.rst).

Flat timing on the hand-off netlists is that of runs/pair-3.rst: setup
+19.0 ps at SS, and hold -3.5 ps at FF with the west copy 30 ps early, on the
scan chain across the seam, which stays open.
