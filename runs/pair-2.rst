fxc_pair, round 2 (routed block)
================================

The pair ran ``make pair-flow`` from synthesis to GDS, on four threads in
18 min, on the views of the detail-routed block of round 4 before its ECO
(``make views`` from the base variant: LEF, Liberty at SS, TT and FF each in
a session of its own, netlist and SPEF), with the block's GDS merged in.
Floorplan, grid and bumps are those of round 1 (runs/pair-1.rst). The router
finished with no violation and the core is 85% used.

Views
-----

``make check-liberty`` compared each Liberty view with the block's own STA
on all 1,594 arcs: the largest difference is 1.44 ps at SS, on the
clock-to-output arc of ``chain_in_ready``, against the 10 ps allowed.

Clock
-----

The top's tree reaches the two copies' clock pins 2.5 ps apart at SS (late
edge) and 2.1 ps apart (early edge), against the 30 ps that the constraints
allow in either direction.

Sign-off
--------

``signoff run signoff/fxc_pair.toml -D block_variant=base -j 4`` (every
check, 44 min) gave SIGNOFF FAIL::

   PASS  lock, size, placement, structure, equiv, grid, design, electrical,
         corners, crossings, routing, rtl, clocks, exceptions, sdc, macros,
         bench, coverage, gatesim, mutants
   FAIL  power, drc, lvs  only their pending rows of round 1, under which nothing
                      failed any more (the rows are removed)
   OPEN  slack        hold/func/FF: -150.8 ps, scan_in[0] to u_west/scan_in[0]; 294 of 530 endpoints
                      (-197.3 ps at SS)
   OPEN  parasitics   227 of 1520 loaded nets have no parasitics (the seam nets)
   OPEN  constrained  18 endpoints unconstrained (the tied read-data bits)
   OPEN  ir           drop/VDD 1.55%, drop/VSS 2.01% against 1.2%
   OPEN  levels       the block's own run fails (runs/fxc-signoff-1.rst)
   OPEN  record       no row in runs/signoff.csv

DRC ran the kit's deck on 180 of the die's 900 windows; 105,573 markers in
17 rules that stock blocks also break were not judged. The pair's power is
169.49 mW and its setup slack +2.26 ps.

against round 1, on stand-in views:

- Output setup now meets. Each copy's clock-to-output arc on the routed
  views leaves the outer ports within their budget, so that pending row was
  removed.
- Power passes with each copy at its own run's 84.65 mW, and LVS traces the
  top's metal to the copies' pins.
- Hold at the outer inputs still counts from the top's clock pin while the
  copies' hold arcs hold about 150 ps of their trees at FF. Sign-off's mean
  clock arrival leaves macros out, and the pair has no registers of its own,
  so it has nothing else to count from. This stays a 'tool:' row, with the
  flat timing script standing in.
- The drop is read at each copy's centre with its 84.65 mW. The bump array at
  32.4 um was derived for a spread load of 2.8 W/mm2 and a scaled reference
  grid. It needs a closer pitch or wider M8 and M9 straps, and the block's
  own drop (1.56%, runs/fxc-signoff-1.rst) is over its share as well.

Flat timing
-----------

``make flat-timing`` on the routed netlists and SPEF of both levels, with
either copy's clock 30 ps late in turn::

   corner early    setup_ps  setup_tns_ps   hold_ps  hold_tns_ps
   SS     u_west      -28.9        -121.8      19.6           0.0
   SS     u_east      -28.9        -121.8      19.6           0.0
   FF     u_west      329.2           0.0       0.6           0.0
   FF     u_east      329.2           0.0       0.6           0.0

The setup miss is the block's own (-29.19 ps inside each copy, before the
ECO), and hold meets with 0.6 ps at FF.
