fxc_pair, round 1
=================

The pair ran ``make pair-flow``'s stages from synthesis to GDS on stand-in
views of the block: LEF and Liberty at SS, TT and FF written by ``make
views-lef views-lib`` from the block's globally routed database of round 3
(``5_1_grt.odb``, placement-estimated parasitics). The block's GDS did not
exist yet, so its cells stay empty in the pair's GDS. Every figure here is
therefore an estimate and is repeated once the block is routed.

Floorplan and grid
------------------

- Die 499.392 x 172.8 um. ``u_west`` at (12.096, 8.64) and ``u_east`` at
  (249.696, 8.64), both R0, abutted; 236 nets cross the seam pin to pin.
- 638 BUFx4 port buffers, one a port, in the west, east and north margins;
  the clocks have none. The synthesis script had mapped the input buffers
  backwards (``iopadmap`` with ``A:Y``), so every earlier synthesized pair
  netlist drove its inputs from the buffers; it now maps ``Y:A``.
- The chip grid is M8 and M9 at a 10.8 um pitch, 1.6 um wide, joined to the
  copies' M7 straps by a macro grid. The bump pitch follows from the bank
  row's 2.8 W/mm2: a grid that read 1.3% at 1.6 W/mm2 with bumps 50 um apart
  scales with the current each bump feeds, so 1.3% x (2.8 / 1.6) x (p / 50)^2
  must stay within the pair's 1.2%, which gives p <= 36.3 um. The array uses 32.4 um
  (three strap pitches), which reads 0.96% by the same scaling; the two rails'
  arrays are offset by half a pitch.
- Utilization 85% of the core, almost all of it the two copies. The router
  finished with no violation.

Clock
-----

``core_clk`` reaches both copies' clock pins through the top's tree. The
difference between the two pins read -2.9 ps after the tree and +17.9 ps on
the routed layout, within the 30 ps that the constraints allow in either
direction. The constraints now give each copy's pin a clock of its own once
the tree is built (``core_clk_west``, ``core_clk_east``), with 60 ps of setup
and 40 ps of hold uncertainty between them.

Sign-off on the stand-in
------------------------

``signoff run signoff/fxc_pair.toml --out build/signoff/fxc_pair-standin``
(every check) gave::

   PASS  placement, electrical, corners, grid, size, structure, equiv, rtl,
         design, macros, clocks, exceptions, sdc, routing, coverage, lock
   FAIL  slack        output_setup/func/SS: -155.7 ps, u_east/chain_out_valid to chain_out_valid
                      hold/func/SS: -293.3 ps, scan_in[3] to u_west/scan_in[3]; 294 of 530 endpoints
   FAIL  parasitics   227 of 1520 loaded nets have no or partial parasitics: chain_data[0] ...
   FAIL  constrained  18 endpoints are unconstrained: apb_east_prdata[17] ...
   FAIL  crossings    22 crossings with no [[crossing]] entry
   FAIL  gatesim      fxc.sv:527: Assertion failed in fxc_pair_tb.dut.u_u_east, from seed2
   ERROR drc, lvs, power, ir   macro fxc: there is no file .../6_final.gds

What each means:

- The pair has no registers of its own, and the sign-off's mean clock
  arrival leaves macros out, so its port budgets count from its clock pin.
  Each copy's clock-to-output arc holds the copy's whole tree (about 665 ps
  at SS) and its hold arcs about 150 ps at FF, so the outer ports miss by
  construction. At the chip's abutment the neighbour's clock arrives as late,
  which the flat timing script sees and the Liberty view cannot. The seam's
  own paths meet: 181.9 ps of setup and 160.0 ps of hold from west to east
  at SS with both directions' uncertainty, and 81.5 ps of hold at FF.
- The 227 nets are the seam's: abutted pins join with no wire, so there is
  nothing to extract.
- The 18 endpoints are the read-data bits that each copy ties to 0; the
  copy's Liberty has no arc to them.
- The crossings are now listed: the two resets into the copies, and the
  tied read-data bits.
- The assertion guarded only by the synchronized reset fired at the first
  edge from a random start, before that reset was valid; the RTL now also
  gates the checks with the raw reset.

Flat timing
-----------

``make flat-timing`` read both copies' netlist (written from the block's
global-route database) with its placement-estimated SPEF under each copy,
and the pair's routed netlist and SPEF, with either copy's clock 30 ps late
in turn. Its first run failed, for two reasons in the constraints and the
script rather than the layout. The pair's port budgets counted from
``core_clk``, whose registers all sit behind the copies' own clocks, so no
mean arrival was found; each edge's ports now count from the clock of the
copy behind them. And the block's crossing exceptions named ``core_clk``
only, so the script now gives them to the copy clocks too. Then::

   corner early    setup_ps  setup_tns_ps   hold_ps  hold_tns_ps
   SS     u_west       39.1           0.0      19.3           0.0
   SS     u_east       39.1           0.0      19.3           0.0
   FF     u_west      305.9           0.0       4.7           0.0
   FF     u_east      305.9           0.0       4.7           0.0
   PASS flat timing: setup and hold met at SS and FF with core_clk 30 ps apart in both directions

842 drivers have parasitics that stop at a copy's edge, because OpenSTA does
not join the top's SPEF to a copy's across its pins; the wire inside the copy
on those nets is left out.

With the same constraints the sign-off's own timing of the pair reads
-44.7 ps of output setup (4 endpoints) and -200.8 ps of hold at SS, -151.3 ps
at FF, on the Liberty views.

The pair's own drop analysis at the bump array read 2.07% on VDD and 2.94%
on VSS at the node where each copy's current is lumped, and 0.55% and 0.70%
elsewhere on the grid; the lumped node is not the copies' real spread, so
this stays open until the sign-off's ``ir`` runs with the block's GDS.

Open
----

- Everything above on the routed block's views and GDS.
- The port budgets of a top without registers (a pending row for sign-off's
  slack, with the flat timing script standing in).
- The reset net into both copies is one BUFx4 driving 66.5 fF, with 690 ps
  of slew at ``u_east/core_rst_n``; electrical passed on it because the
  copy's Liberty gives the pin no limit.
