fxc placement, round 3
======================

A query of the placed database of round 2 found six result chain pins on
M6 whose shapes overlapped the M6 supply straps, for example:

::

   near strap chain_out_tag[11] M6 29504 29536 29529 29817

Cause. pdngen places the centre of the first strap at the strap offset, and
the pin script took the offset as the strap's lower edge, so its keep-clear
band sat half a strap width too high. The fix in the pin script moves the
band down by half the strap width. The same query on this round finds no
pin within 50 nm of a strap on M5 or M6. The floorplan was rebuilt from
scratch with the fixed script, on RTL that had changed again since round 2.

::

   Scan: 11813 flops swapped for scan flops
   Scan: chain 0 on core_clk holds 1470 flops
   [INFO GPL-0042] Number of overflowed tiles: 336 (0.30%)
   Constraint check: check_setup is clean
   worst slack max -29.1
   tns max -1441.0

Worst paths
-----------

The lane misses of round 2 are gone with the new RTL. 94 endpoints miss,
93 of them at the write data of the banks and one at ``u_fft.cap_data``
(-0.04 ps). The worst goes from ``g_pair[2].u_accum.write_data[0]`` to
``wd_in[19]`` of ``g_pair[2].u_accum.g_bank[0]``. The 32-bit saturating
add takes 16 gates to 735 ps, then the saturation flag drives 26 loads
(29.5 fF) through one OR2x2 in 125 ps before the final select.

::

   g_pair[2].u_accum.write_data[0]$_DFF_P_/QN (SDFHx1)     82.5   82.5
   _079079_/Y (MAJx2)                                      31.6  658.7
   _079090_/Y (AND3x1)                                     76.3  734.9
   _079091_/Y (OR2x2), fanout 26                          124.6  859.5
   _079144_/Y (NOR2x1)                                     86.1  945.7
   wd_in[19] (fakeram_256x128)                                   949.1
   data required time (50 ps SRAM setup)                         920.0
   slack                                                         -29.1

The placement stages repair only slew and capacitance, so the saturation
flag keeps its single OR2x2. Setup repair after the clock tree can buffer
that net and upsize the add, with all 35% of SLVT still unused. A lasting
margin needs the overflow detect of the bank update in ``fxc_accum`` one
stage earlier, so that the flag is a register output.

Results
-------

============================== ========== ==========
Figure                         Round 2    Round 3
============================== ========== ==========
Synthesized cells              64,908     65,267
Cells after placement          63,884     63,686
Utilization                    52.3%      52.3%
SLVT share                     0%         0%
WNS (SS, func)                 -22.6 ps   -29.1 ps
TNS (SS, func)                 -985.8 ps  -1441.0 ps
Failing endpoints              128        94
Overflowed tiles (GPL)         0.23%      0.30%
Pins on a supply strap         6          0
Worst port slack               279 ps     348 ps
============================== ========== ==========

Not checked here: hold, the shift mode, routing and IR. All figures rest on
typical-only SRAM models with a 10% derate and are estimates.
