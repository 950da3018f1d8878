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
