fxc views, clock insertion on the clock pins
============================================

Each corner's Liberty view of ``fxc`` now states the copy's own clock tree
on ``core_clk`` and ``apb_clk``. The form is the usual one for a hard macro: one
``min_clock_tree_path`` and one ``max_clock_tree_path`` timing group on each
clock pin, related to the pin itself, with scalar rise and fall values. The
views were written with ``make views`` from the round 6 hand-off database and
SPEF (eco variant) into a build folder of their own. The hand-off views in
build/views/fxc were not rewritten.

write_timing_model already wrote both groups in the round 6 views, without
``related_pin``, and ``make check-liberty`` already compared them. The Liberty
session now measures the tree itself after the model is written, with
propagated clocks, the routed SPEF and no derates, like every other arc of
the model. The measurement is the earliest and latest arrival of each clock
edge at the clock pins of every register and SRAM. The new step
``flow/fxc/views/clock_tree.py`` then replaces the writer's groups with
groups that carry ``related_pin``. It fails if a clock pin has no
measurement, if an edge is missing, or if a measured pin is not a clock pin.
The measured values match the writer's to 0.00001 ps at every corner.

The whole tree is kept (12,307 flops and 8 SRAM clock pins on ``core_clk``,
55 flops on ``apb_clk``) rather than the port-path registers alone. That is
what both groups mean to a reader of the view. The port-path range is listed
below for the integration notes.

Insertion
---------

From the clock pin, without derates, as written into the views (ps):

======== ====== ========== ========== ========== ==========
Clock    Corner Min, rise  Min, fall  Max, rise  Max, fall
======== ====== ========== ========== ========== ==========
core_clk SS     196.85     209.93     307.05     334.71
core_clk TT     161.39     170.81     252.88     271.40
core_clk FF     143.58     149.93     226.21     239.68
apb_clk  SS     94.62      99.10      105.42     111.13
apb_clk  TT     73.36      74.79      81.58      83.47
apb_clk  FF     62.34      62.40      69.40      69.83
======== ====== ========== ========== ========== ==========

The ``core_clk`` minimum is an SRAM clock pin, which leads the registers by
design. The rising edge alone, split by sink, was measured with a scratch STA
script on the same netlist and SPEF (ps):

================================ ================ ================ ================
Sinks of core_clk                SS               TT               FF
================================ ================ ================ ================
Flops, 12,307                    233.95 to 307.05 187.41 to 252.88 163.89 to 226.21
SRAM clock pins, 8               196.85 to 219.15 161.39 to 181.73 143.58 to 162.72
Registers on port paths, 552     233.95 to 295.69 187.41 to 240.72 163.89 to 214.56
================================ ================ ================ ================

The 52 registers on port paths of ``apb_clk`` span 94.62 to 105.42 ps at SS.

Checks
------

``make check-liberty`` on the new views passed at all three corners
(10 min 53 s, two threads)::

   build/views-ins/fxc/fxc_ss.lib: 1594 arcs in the Liberty, 1594 timed by sta
     clock_to_output    522 arcs, largest difference   -1.43 ps (core_clk (rise) to chain_in_ready (rise))
     clock_tree_max       4 arcs, largest difference   +0.00 ps (clock tree max of apb_clk (rise))
     clock_tree_min       4 arcs, largest difference   -0.00 ps (clock tree min of core_clk (rise))
   PASS: every arc within 10.0 ps

The comparison now rejects a clock tree group that is related to another
pin. ``make test-views`` passed its 22 tests in 4 min 18 s. Twelve of them
are new:

- A clock tree value moved by 20 ps, a missing clock tree group and a group
  related to the other clock each fail the comparison.
- The post-processor fails on a measurement without a clock, without an edge,
  on a data pin or on a missing file, and otherwise changes nothing outside
  the clock pins.
- Each written view has one group of each kind on both clock pins, related
  to the pin, with min at most max. This test fails on the round 6 views,
  which have no ``related_pin``.
- OpenSTA reads both groups on both clock pins without a warning, and finds
  none in a view with the groups removed.

OpenSTA reads the groups as timing arc sets with the roles "min clock tree
path" and "max clock tree path" and no from-pin, with or without
``related_pin``.

The pair
--------

The pair's slack group was run on a scratch configuration, which is
signoff/fxc_pair.toml with the ``fxc`` views taken from the new folder
(``signoff run build/views-ins/pair.toml --only slack --out
build/signoff/vins-2``, 44 s).

========================== ============== ====================
Figure                     Round 6 views  Views with insertion
========================== ============== ====================
Input hold, SS             -186.8 ps      -186.8 ps
Input hold, TT             -154.2 ps      -154.2 ps
Input hold, FF             -140.0 ps      -140.0 ps
Failing hold endpoints     294 of 530     294 of 530
Output setup, SS           -1.56 ps       -1.56 ps
========================== ============== ====================

Nothing moves. The effective SDC of this run is that of the round 6 run,
and neither holds a reference pin. Sign-off's mean clock arrival still leaves the copies
out, because its SDC procedure skips every cell whose master is a block. The pair
then has no register, so the port budgets still count from the clock pin.
Where a copy's clock pin is counted (a plain sta session with the same
procedure, which cannot see the masters), the arrival used is that of the pin
itself. It never includes the clock tree groups.

OpenSTA on the pair's routed netlist and SPEF with the new views shows where
the groups are used. ``report_clock_latency -include_internal_latency`` adds
them as internal clock latency, while the path reports are the same with
either set of views. At SS::

   Clock core_clk_west
   rise -> rise
       min     max
      72.0    82.2 source latency
      72.0         network latency u_west/core_clk
              82.2 network latency u_west/core_clk
     196.8   307.1 internal clock latency

The tree of the pair reaches each copy's clock pin in (rising edge, min to
max, ps):

=============== ============ ============ ============
Pin             SS           TT           FF
=============== ============ ============ ============
u_west/core_clk 72.0 to 82.2 58.1 to 66.2 50.5 to 57.3
u_east/core_clk 83.7 to 95.2 69.9 to 79.1 62.3 to 70.3
=============== ============ ============ ============

The report also counts a generated clock's source latency a second time,
which is the timer's own way of printing it. In the worst hold check, at
``u_west/scan_in[6]``, the clock still reaches ``u_west/core_clk`` at
82.2 ps and the library hold time is 206.5 ps.

Open
----

- The 'tool:' rows of the pair's input hold and output setup stay as they are.
  Stating the insertion in the Liberty does not reach sign-off's port budgets.
- The port-path and per-sink figures come from a scratch script that is not
  part of the repository.
- The scalar values hold for the 0 ps clock transition of the views' SDC. The
  pair's tree reaches ``u_west/core_clk`` with 55 ps of transition at SS, and
  how far that moves the copy's tree was not measured.
- Only the slack group of the pair was run. No full sign-off of either level
  was made with the new views.
