Rebuild of fxc from a clean checkout (round 7)
==============================================

``make signoff`` ran once from a fresh clone of commit a91a569 with an empty
build folder (a link to an empty folder under /var/cache), an empty HOME and
only the machine's tools on PATH. It rebuilt everything from committed files:
synthesis, floorplan, placement on ten threads, tree, global and detailed
route on twelve, the final report and GDS, then the swap ECO. It started at
00:10 UTC and stopped after 1 h 54 min, at the ECO stage:

::

   Error: eco_swap.tcl, 119 the swaps leave 2 hold endpoints under the 1 ps target,
     the worst at -1.29 ps: u_drain.g_slot[1].data[236]$_DFF_P_/SI, u_fft.g_beat[1].data[118]$_DFF_P_/SI
   make: *** [Makefile:106: handoff] Error 2

The stage failed as it is meant to, on a target it could not reach with the
moves it had (runs/fxc-round-7.rst). Commit b8651c7 extends it. The same
clone was then brought to b8651c7, which changes only the ECO stage, and the
rest ran from the routed database of the rebuild: the ECO, ``signoff run
signoff/fxc.toml``, the views, the pair's flow, the pair's sign-off with
``--record`` and the own checks. So everything up to the routed database
comes from the clean run, and the ECO and what follows it do not.

=========================================== ========= ==============================
Stage                                       Wall time Result
=========================================== ========= ==============================
Synthesis                                   2.6 min   65,653 cells, as round 6
Floorplan and grid                          2.1 min
Placement (ten threads)                     12 min    setup +39.5 ps
Tree (twelve threads)                       7.5 min   setup +31.0, hold +9.8 ps
Global route                                13 min    no overflow
Detailed route                              63 min    no violation
Final report and GDS                        6.5 min
Swap ECO (commit a91a569)                   2 min     stopped, hold -1.29 ps
Swap ECO (commit b8651c7)                   20 min    hold +1.00 ps, 3 swaps
``signoff run signoff/fxc.toml -j 6``       27.6 min  SIGNOFF FAIL (below)
=========================================== ========= ==============================

Sign-off of round 7
-------------------

::

   FAIL  electrical   7 of 13 items passed
         fail slew/func/SS: 182 pins over; worst g_lane[5].u_lane.u_gate_out.u_icg/SE 3.249 ns (at most 0.32)
   FAIL  clocks       14 of 16 items passed
         fail slew/func/TT: 62.659 ps (at most 60), scan_lockup_5/CLK; 1 of 12371 pins over
   PASS  record       20 of 20 items passed
   SIGNOFF FAIL fxc (not signed off): 27 passed; failed: clocks, electrical

Every other check passed, ``slack`` among them, and the main figures lie
within 2% of runs/signoff.csv (``record``). The two failures are faults of
the committed flow that round 6 did not show:

- ``scan_mode`` has no buffer. The flow's SDC held it at 0 from
  placement on, and ``buffer_ports`` and ``repair_design`` leave a constant
  input alone, so its 165 test-enable and bypass pins hang on the bare port.
  Round 6 was placed on a synthesis of round 4, whose SDC predated that case
  analysis; a rebuild at round 6's commit would have placed with it too (not
  run).
- The lockup latches took the last flop's clock net, a leaf net that reaches
  across the block to the latches under the north pins; chain 5's latch saw
  62.7 ps of clock slew at TT against 60 ps.

Both are fixed in the flow (the SDC frees ``scan_mode`` until the tree is
built; each latch takes its chain's ungated clock). A new round and a new
clean rebuild are needed; they were not run.

================================ ============= =============
Figure                           Round 6 (E2)  Round 7
================================ ============= =============
Setup slack, func SS             +18.77 ps     +31.70 ps
Hold slack, FF                   +0.29 ps      +1.84 ps
Cell area                        10,447.5 um2  10,647.7 um2
Wire length                      467,952 um    473,921 um
Power (TT, bench workload)       84.73 mW      85.10 mW
Static drop                      0.44%         0.48%
Clock latency (SS, mean)         n/r           311.1 ps
Clock skew                       n/r           70.5 ps
Clock-pin slew, TT               37.1 ps       62.7 ps (fail)
Timed endpoints                  52,504        52,528
================================ ============= =============

The sign-off's own hold figure (+1.84 ps) is above the ECO's +1.00 ps,
because the ECO's session keeps ``scan_en`` free and both corners loaded.

Own checks
----------

``make routed-checks`` in the clone ran the scan simulations and stopped at
the four-state run, whose script had no model for the SLVT clock gates that
the ECO leaves (fixed at commit ea10696). The remaining own checks were then
run from the main checkout on the clone's results, with the current scripts;
flat timing used the constraints of commit 5fe8f3b (DR-23).

============================== ========================================================== ======
Check                          Result on round 7                                          Status
============================== ========================================================== ======
Scan shift, one copy           nine chains, routed netlist                                pass
Scan shift, two copies         nine chains with either copy 30 ps late                    pass
Four-state                     RTL and routed netlist, no unknown output                  pass
Clock insertion and skew       core_clk 280.6 to 353.9 ps, skew 73.3 ps; ports 293.6 to   fail
                               338.2 ps; cap 350 ps
Utilization at the start       53.6%                                                      pass
SLVT share                     3.2% of the cells, 5.6% of the area                        pass
Stream latency                 3 cycles a copy, 6 across the pair                         pass
Abutment of two copies' LEF    227 seam pairs, pin order agrees                           pass
Liberty against the block's    1,594 arcs a corner; largest difference 3.62 ps at SS,     pass
STA                            2.52 ps at TT, 1.93 ps at FF
Flat timing, func              setup +9.3 ps at SS (u_east early), hold +1.6 ps at FF     pass
Flat timing, shift             hold +11.2 ps at FF, +33.4 ps at SS                        pass
============================== ========================================================== ======

The Liberty comparison ran with the constraints that the views were written
with (commit b8651c7). With those of commit 5fe8f3b it finds none of the 18
``scan_in`` setup arcs in its STA, since DR-23 makes those paths false in
func mode, so the views must be written again with the new constraints.

The tree's latest flops are the accumulator control registers under the bank
row, 3.9 ps past the cap. The flow's estimate had put the whole tree 20 to 28
ps later than round 6's; the latches hung on leaf nets far from their pins
are the likely cause, since a working placement with the latches on the
ungated clock estimates 269.0 to 345.3 ps (round 6: 272.2 to 348.0 ps).

With the west copy early, the worst hold of the flat pair at FF is +1.6 ps
over all endpoints, where round 6 missed by 3.5 ps on the seam's scan path
(DR-21).
