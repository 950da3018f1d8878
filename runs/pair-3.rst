fxc_pair, round 3 (views of round 6)
====================================

The pair ran ``make pair-flow`` from synthesis to GDS on four threads in
10 min, on the views of round 6's routed block before its ECO (``make
views``, each Liberty corner in a session of its own) and that block's GDS.
Its margins take the block's new M5 pitch of 2.7 um; the floorplan, chip
grid and bumps are otherwise those of round 1. ``make check-liberty`` found
every arc of the three views within 1.43 ps of the block's own STA.

Sign-off
--------

``signoff run signoff/fxc_pair.toml -j 4`` (every check, 47 min, most of it
DRC on 180 of 900 windows) gave SIGNOFF FAIL with 23 checks passed::

   FAIL  slack        output_setup/func/SS -1.56 ps, u_east/stream_out_head[0] to
                      stream_out_head[0]; hold -186.8 ps at SS, -140.0 ps at FF
                      ('tool:' row)
   FAIL  constrained  only its pending row of round 2, under which nothing fails now
   OPEN  ir           drop/VDD 1.55%, drop/VSS 2.02% ('tool:' row)
   OPEN  parasitics   the 227 seam nets ('tool:' row)
   OPEN  levels       the block's run 2 fails (hold -1.03 ps)
   OPEN  record       no run recorded

The pair's power is that of two copies at 84.73 mW each.

- Constrained: the case analysis on the copies' tied read-data pins (commit
  4768b1b) leaves no unconstrained endpoint.
- Output setup: the arrival holds the copy's clock-to-output arc of 599 ps,
  which includes its own tree of about 290 ps, while the required time counts
  from the top's clock pin, since sign-off's mean clock arrival leaves macros
  out and the pair has no register of its own. The block's own run, which
  counts from its registers' mean arrival, meets the same budget. This joins
  the hold row as a 'tool:' row; flat timing stands in.
- Drop: sign-off hangs each copy's 84.73 mW on one node of each of its M7
  pins, at the copy's centre height. The pair's drop script (``make
  pair-ir``), with each copy's load spread along its pins at the copy's M6
  pitch, at the bank row's density, reads::

     Drop VDD: grid 0.148% over 41517 nodes, with the block's 0.44% 0.588%, within the 1.20% budget
     Drop VSS: grid 0.216% over 41517 nodes, with the block's 0.44% 0.656%, within the 1.20% budget

  The bump list that sign-off reads (``make pair-bumps``) came out unchanged.

Flat timing
-----------

``make flat-timing`` read both levels' final netlists and SPEF, one corner a
session, with either copy's clock 30 ps early in turn and 40 ps of hold
uncertainty between the copies' clocks. On the block of the ECO variant
(runs/fxc-eco-2.rst)::

   corner early    setup_ps  setup_tns_ps   hold_ps  hold_tns_ps
   SS     u_west       19.0           0.0      23.3           0.0
   SS     u_east       19.0           0.0      23.3           0.0
   FF     u_west      364.6           0.0      -3.5          -3.5
   FF     u_east      364.6           0.0       0.6           0.0
   FAIL: FF with u_west early: hold slack -3.5 ps

On the block before its ECO the east-early case also failed (-0.7 ps), on
the block's own ``cap_set`` path. The remaining miss is the scan chain across
the seam::

   186.3 ^ u_west/active_channel[185]$_SDFF_PN0_/CLK
   228.2 v u_west/active_channel[185]$_SDFF_PN0_/QN
   250.1 v u_west/output407/Y (BUFx2_ASAP7_75t_L)
   267.5 v u_east/input145/Y (BUFx2_ASAP7_75t_L)
   293.8 v u_east/u_fft.entry_sample[165]$_DFF_P_/SI
   297.3   data required time (east clock 260.6 ps, 40 ps inter-clock uncertainty)
    -3.5   slack (VIOLATED)

The scan ports have a minimum delay of 0 at both ends of the seam, so nothing
budgets the 30 ps clock difference and its uncertainty there, unlike the
stream ports (-60 ps at the outputs). Round 2 met it by 0.6 ps. A lockup
latch at each scan output, or the stream's minimum output delay on the scan
outputs, closes it; either needs a new flow round of the block.
