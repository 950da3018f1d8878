fxc_pair, round 5 (round 7's views)
===================================

Round 5 runs the pair on the views and GDS of the block's round 7, the
clean rebuild with lockup latches (runs/clean-rebuild.rst). ``make views
pair-flow`` took 14.7 min; the pair's router ended with no violation. The
views now state each copy's clock insertion as clock-tree-path groups on its
clock pins (runs/views-insertion.rst); at SS ``core_clk`` reaches the copy's
sinks 202.4 to 342.5 ps after its pin (round 6: 196.9 to 307.1 ps).

Sign-off
--------

``signoff run signoff/fxc_pair.toml -j 4 --record`` ran at commit b8651c7,
before the func-mode scan exceptions of DR-23, in 53 minutes (DRC 50 of
them, on 180 of 900 windows). It ends SIGNOFF FAIL with 24 checks passed;
``slack``, ``electrical`` and ``levels`` fail, and ``parasitics`` is open
under its 'tool:' row. ``levels`` fails because the block's own run on this
GDS failed. The run wrote its figures to the clone's runs/signoff.csv; they
were not taken into the project's, because its power is 0.19 mW with both
copies at 0 W, and the project's row keeps round 4's.

::

   FAIL  slack        12 of 24 items passed
         fail setup/func/SS: -0.24294 ns (at least 0), u_west/scan_out[4] to u_east/scan_in[4]; 7 of 534 endpoints miss
         fail output_setup/func/SS: -0.2842 ns (at least 0), u_east/scan_out[3] to scan_out[3]; 12 of 286 endpoints miss
         fail hold/func/SS: -0.19855 ns (at least 0), scan_in[2] to u_west/scan_in[2]; 294 of 530 endpoints miss
   FAIL  electrical   7 of 13 items passed
         fail slew/func/SS: 1 pins over; worst _374_/Y 1.798 ns (at most 0.32)
   OPEN  parasitics   0 of 3 items passed
   PASS  ir           2 of 2 items passed

- Setup across the seam in func mode fails because the lockup latch
  launches ``scan_out`` on the falling edge (DR-23). With scan_en at 0 the
  path carries nothing that is captured; commit 5fe8f3b declares the scan
  ports' setup paths false in func mode. ``signoff run --only slack`` on the
  same views with those constraints (a scratch configuration that points at
  this round's files) has no setup miss in func mode; what fails there is
  the 'tool:' rows' own figures:

  ::

     fail output_setup/func/SS: -0.025993 ns (at least 0), u_east/stream_out_head[6] to stream_out_head[6]; 4 of 277 endpoints miss
     fail hold/func/SS: -0.19855 ns (at least 0), scan_in[2] to u_west/scan_in[2]; 294 of 530 endpoints miss

- The slew miss is the pair's buffer on ``scan_mode``, which drives both
  copies' unbuffered ``scan_mode`` pins (the block's fault in round 7).
- ``ir`` passed only because sign-off gave each copy 0 W: its script lists
  ``u_east`` and ``u_west`` at 0.0, while the run on round 6's views gave each
  84.7 mW. The block's own run failed this time, and the copies' power
  may come from that run; where sign-off takes it from was not traced. The
  'tool:' row stays, with round 6's figures.

Flat timing
-----------

``scripts/flat_timing.py`` on both routed netlists and SPEF, with either
copy's core_clk 30 ps early and the constraints of commit 5fe8f3b:

====== ====== ============ ========== =========
Mode   Corner Copy early   Setup (ps) Hold (ps)
====== ====== ============ ========== =========
func   SS     ``u_west``   +31.9      +31.0
func   SS     ``u_east``   +9.3       +31.0
func   FF     ``u_west``   +269.5     +1.6
func   FF     ``u_east``   +209.5     +1.6
shift  SS     either       +1,831.4   +33.4
shift  FF     either       +1,895.9   +11.2
====== ====== ============ ========== =========

Both modes pass. Round 6's pair missed hold by 3.5 ps at FF in func mode with
the west copy early, on the seam's scan path (DR-21).

Not run on this round: ``make pair-timing`` (the seam on the views with
either copy late) and ``make pair-ir``, whose block drop is still round 6's
0.44% (round 7: 0.48%).
