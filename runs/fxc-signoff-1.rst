fxc sign-off, run 1 (routed database before the ECO)
====================================================

The first whole ``signoff run`` of ``fxc`` judged the detail-routed database
of round 4 (runs/fxc-route-2.rst), before the ECO stage: every check, on five
cores, in 31 min. It ran on a copy of signoff/fxc.toml whose paths pointed at
the flow's base variant, which is what ``signoff run signoff/fxc.toml -D
variant=base`` now does. The verdict was SIGNOFF FAIL, with 24 checks
passed::

   PASS  lock, placement, size, structure, design, grid, crossings, equiv, lvs,
         parasitics, corners, exceptions, constrained, sdc, routing, coverage,
         bench, rtl, macros, power, gatesim, drc, mutants, goals
   N/A   frozen, rebuilt, antenna, levels, faults
   FAIL  slack        setup/func/SS -29.19 ps (8 endpoints); hold/func/FF -2.0 ps on
                      scan_in[0]; output_hold/func/FF -5.12 ps (13 of 261 outputs)
   FAIL  electrical   slew/func/SS: 55 pins over 320 ps, worst 386.1 ps at place6073/A
   FAIL  clocks       slew/func/TT: 61.5 ps against 60 ps, 6 drain data flops
   FAIL  ir           drop/VDD 1.56%, drop/VSS 1.58% against 0.8%, at the staging register files
   ERROR record       runs/signoff.csv has no row for this run

Figures
-------

=================================== ===================
Figure                              Value
=================================== ===================
Synthesized cells                   65,653
Core area                           35,090 um2
Cell area (without SRAMs and fill)  10,449 um2
Signal wire                         467,420 um
Power (TT, bench workload)          84.65 mW
Setup slack                         -29.19 ps
Hold slack                          -5.12 ps
Timed endpoints                     52,504
=================================== ===================

Causes
------

- Setup, hold and slew are the routed wires' effect that the ECO stage
  repairs (runs/fxc-route-2.rst).
- The clock-pin slew at TT is on two drain leaf nets that span 70 um. The
  ECO stage leaves the tree alone; round 5's tree has not split them either
  (runs/fxc-cts-6.rst).
- The drop is 10.9 mV at the two staging register files and 5.96 mV (0.85%)
  at the worst logic, near the core's centre. The plan's grid budget came to
  1.5 mV, but sign-off takes 17.2 ohm for each V1 to V3 cut and 11.8 ohm for
  V4, against the plan's 0.5 mV for the whole via stack. The register files
  are 8.36 um wide, so their M4 supply bars meet only one or two of the
  0.12 um M5 straps. The grid needs more cuts and wider M5 straps, which is a
  floorplan change and a new run from the floorplan.

DRC ran the kit's deck on 77 of the die's 384 windows, as the sign-off
chooses them; 35,588 markers in 16 rules that stock blocks also break were
not judged. LVS traced metal and vias to the cells' pins, since the kit has
no LVS deck. The five surviving mutants are those listed in runs/mutants.rst.

With the open items listed in signoff/pending, ``signoff run
signoff/fxc.toml --only slack,electrical,clocks,ir,record`` on the same
database reads OPEN on each of the five. With the other 24 checks as in
run 1, a whole run would end SIGNOFF OPEN; that whole run was not repeated.
