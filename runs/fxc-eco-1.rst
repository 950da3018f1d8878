fxc ECO, run 1
==============

The ECO stage (``make eco-repair``) ran on the detail-routed database of
round 4 with its extracted SPEF, on ten threads, and was stopped after 1 h
50 min because its reroute did not converge. No variant was written, so the
block is handed off from the routed database itself.

Repair
------

The stage read the same figures as the sign-off's timing of that database::

   ECO before: setup worst slack -29.19 ps, total negative slack -62.98 ps, 8 violating endpoints
   ECO before: hold worst slack -7.85 ps, total negative slack -14.27 ps, 3 violating endpoints
   ECO before: 57 slew and 0 capacitance violations

``repair_design`` added 4 buffers on 3 nets for slew, setup repair resized 7
cells (+0.66 ps on the stage's estimate before rerouting), and hold repair
to its 5 ps margin added 124 HB4 delay cells on 131 endpoints. Legalization
moved only new and resized cells, by at most 6.1 um; 280 nets lost their
wires.

Reroute
-------

=========== ========== ===================================================
Attempt     Passes     Result
=========== ========== ===================================================
1           0, 1       1,293 and 988 violations, then DRT-1231 in pass 2 on
                       ``u_regs.drop_count[12]/SI`` and
                       ``u_drain.g_slot[0].data[0]/SE``
2           0, 1       2,283 and 1,976 violations, then DRT-1231 on
                       ``shadow_channel[117]/D`` and
                       ``g_lane[5].u_lane.real_imag[5]/SI``
3           0          3,266 violations; stopped in pass 1
=========== ========== ===================================================

Every attempt started from the wires that the one before left, and each
retry destroyed the wires of the nets whose pins had lost access, which the
stage does on DRT-1231. The violations grew from one attempt to the next,
and each pass of a reroute took 12 to 20 min, close to a pass of the first
route. A first run of the stage, before the slew repair was added, stopped
on the same two pins of attempt 1.

Cause and next step
-------------------

The new delay cells fill gaps where fill cells stood beside flops whose pins
are on M1, and the router then finds no access point on some of those pins,
on nets that the repair did not touch. The violations of the first passes
are spread over the whole block, so a patch of 132 cells costs as much as a
full route here.

For the next round, the misses should not reach the routed database: the
setup path (+2.3 ps on global routes, -29.19 ps extracted) runs through a
BUFx10 with 82 loads whose far wire the estimate undercounts, the 55 slew
misses lie at 320 to 386 ps where the global-route repair had no slew
margin, and the output hold misses are 5 ps deep. A slew margin and a setup
margin in the global-route repair, and a hold margin on the output ports,
address each of them before routing. The ECO stage then has to place its
cells with padding, or reroute from the guides with every wire removed.
