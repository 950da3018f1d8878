CI in parallel lanes
====================

``make ci`` runs eleven steps. Up to now scripts/ci.sh ran them one after
another, which took 41 to 45 minutes. The longest step is the flow of
``fxc`` through global placement. Most of its stages run on one thread
(synthesis, floorplan, power grid, detailed placement), and global
placement keeps about 2.2 of its eight threads busy. Most of the machine
was therefore idle for the twenty minutes of the flow, while the other
steps, none of which needs the flow's results, had run before it one at a
time.

The steps now run in four lanes that start together. A lane runs its steps
in order, and steps that read another step's output share its lane. The
lanes write different folders (build/flow/fxc, build/flow/fxc_pair,
build/row, build/rtl-datapath/unit, and build/signoff/NAME or NAME.early
for each sign-off run).

========== ======================================================= ==========================
Lane       Steps in order                                          Threads
========== ======================================================= ==========================
flow       flow_place, then check_floorplan and signoff_fxc_early  8, then 1 and 6
pair       pair_synth, signoff_pair_early                          1, 2
function   model, vectors, then signoff_fxc_function and           1, then 3 and 4
           signoff_pair_function
benches    unit, row_bench                                         Verilator -j 4 and -j 2
========== ======================================================= ==========================

The two function sign-off runs wait for the vector check because it writes
tests/cases again, and their benches read those files. The flow keeps
``NUM_CORES=8`` of the earlier script, since placement repeats exactly only
at one thread count. Yosys does not read ``NUM_CORES``, so the pair's
synthesis is given 1. The counts add up to 15 while the function runs and
the flow overlap. The short steps at the start run during the flow's
synthesis, which uses one thread.

Each step writes build/ci/NAME.log and build/ci/NAME.result, the latter with
its exit status and seconds. Start and end lines are printed as they
happen. The closing summary lists PASS or FAIL with the time of every step
in the order of the earlier script, with the last 25 lines of a failing
step's log. A step that leaves no result file is reported as ``FAIL NAME
(did not finish)``, and the script exits with 1 if any step failed.

Failure checks
--------------

The new script ran once in a scratch clone with the row bench's command
replaced by ``false`` and every other step unchanged::

   FAIL row_bench (0 s); last lines of build/ci/row_bench.log:
   ci: 10 passed, 1 failed, 1727 s
   failed steps: row_bench
   make: *** [Makefile:62: ci] Error 1

``make ci`` exited with 2. A second scratch copy replaced every command
with ``sleep 1``, the vector check with ``false``, and check_floorplan with
a command that kills its own lane with SIGKILL. It reported ``FAIL vectors
(0 s)`` and ``FAIL check_floorplan (did not finish)`` and exited with 1.
With every stand-in passing it exited with 0.

Dry run
-------

``.ci/run`` ran as root on a fresh clone of 184a17c with an empty home
folder and the system's default search path, where ``signoff``,
``openroad``, ``yosys``, ``verilator`` and ``iverilog`` are found in
/usr/local/bin. The scratch run above was on 15ffb1b. In the before
column the short steps were run alone, one after another, with the
earlier commands on a quieter machine (load 4 to 9). No log of the
sequential script was at hand, so the long steps have no before time
(n/m), and its wall time is the figure of 41 to 45 minutes.

====================== =========== ================ ============
Step                   Before (s)  Scratch run (s)  Dry run (s)
====================== =========== ================ ============
model                  1           1                1
vectors                6           6                6
unit                   46          43               127
signoff_fxc_function   n/m         322 (-j 4)       577 (-j 3)
signoff_pair_function  n/m         772 (-j 3)       689 (-j 4)
row_bench              47          planted          139
flow_place             n/m         1612             1504
check_floorplan        n/m         7                6 (FAIL)
signoff_fxc_early      n/m         115 (-j 4)       98 (-j 6)
pair_synth             18          14               24
signoff_pair_early     n/m         53               149
Wall time              41-45 min   28.8 min         26.8 min
====================== =========== ================ ============

The dry run took 1,611 s including the package installation, of which the
script took 1,602 s. Its critical path was the flow lane, 1,504 s of
placement and 98 s of the early sign-off run. The function lane ended
after 11.6 minutes.

Other jobs shared the machine during both runs. During the scratch run
they included a flow at ten threads, Liberty comparisons, an ECO run and
another sign-off run. The one-minute load average read 14.80 at the start
of the dry run and 7.12 at the end. Sampled each minute it ran from 4.7 to
31.8 and stayed above 15 for the first nine minutes. Synthesis inside
flow_place took 6:53 at 52% of a core, against 4:19 in the scratch run,
and the unit benches took 127 s against 46 s alone. On a machine without
other load the wall time should be close to that of the flow itself. The
stage logs of an earlier placement of the block add up to about 19
minutes, so about 21 minutes are expected for the whole run, which was not
measured.

Both function runs drew the same mutants with the same verdicts at either
thread count, and the figures matched (``fxc`` 96.7% and 80.0%,
``fxc_pair`` 90.0% and 85.0%). Only the run named as the one that caught a
mutant can differ, because the runs of one mutant go side by side.

check_floorplan fails on 184a17c
--------------------------------

The floorplan check failed in the dry run on every scan chain::

   FAIL: chain 0 branches or breaks after 1538 flops (0 scan loads)
   FAIL: chain 8 branches or breaks after 53 flops (0 scan loads)
   floorplan check failed with 9 problems

Commit 184a17c ends each chain on a lockup latch (DLLx1) between the last
flop and ``scan_out``, and scripts/check_floorplan.py follows a chain only
through ``SDF`` flops. The check read the finished placed database after
flow_place had ended, and it passed on 15ffb1b in the scratch run, so the
failure does not come from the lanes. The check now walks through the latch
and fails on a chain without one.

Later dry runs
--------------

Seven more dry runs of ``.ci/run`` on fresh clones, with an empty HOME, passed
every step, the first three with a flow run and sign-off runs of other work on the
machine at the same time (at 44b802b, a detailed route on twelve threads):

========= ===== ======== =========== ====================================
Commit    Steps Result   Script time Longest lane
========= ===== ======== =========== ====================================
b8651c7   12    12 pass  1,373 s     flow_place 1,296 s, then fxc early
5fe8f3b   12    12 pass  1,684 s     flow_place 1,590 s, then fxc early
44b802b   12    12 pass  1,275 s     flow_place 1,198 s, then fxc early
6b84b9f   12    12 pass  2,044 s     flow_place 1,912 s, then fxc early
5bbedb4   14    14 pass  1,830 s     flow_place 1,713 s, then fxc early
12fde59   15    15 pass  950 s       flow_place 890 s, then fxc early
6759296   16    16 pass  1,032 s     flow_place 964 s, then fxc early
========= ===== ======== =========== ====================================

The dry run at 6b84b9f, the commit of release 1.0, ran alone on the machine
of round 9 (fifteen cores at 2.0 GHz), whose flow stages take 1.3 to 2.1
times as long as round 8's (runs/round-9.rst).

The twelfth step is the planted bench error (bench_exit, 161 to 164 s).

From 5bbedb4 on, CI has two more steps in a fifth lane: ``sat_vectors`` (the
patched copy of release 1.1 written by ``make sat-tree``, its vectors
written again and its model's tests, 14 s) and ``signoff_sat_function``
(lock, design, bench, mutants and coverage of that copy, 423 s). The dry run
at 5bbedb4 ran at a lower priority beside the ECO's detailed route on eight
threads, on the machine of round 9.

From 37a4e55 on, a fifteenth step (``wire_diff``, under a second) runs the
ECO's wire sorter on the small DEFs of tests/cases/wire_diff. The dry run
at 12fde59 ran alone on this machine, after the ECO's runs had ended.

From b8da09c on, the fifth lane runs release 1.2's copy (``r12_vectors``,
``update_queue``, ``signoff_r12_function``) in place of release 1.1's, and
from 6528549 on ``.ci/run`` also installs rsync and patch, which
``make r12-tree`` uses. The dry run at 6759296 ran alone on this machine,
with HOME empty and only PATH, PDK_ROOT, FLOW_HOME and PYTHON_EXE in the
environment.

Not checked
-----------

- The lock check had no locked copies to compare in the clones and was
  reported as N/A in all four sign-off runs.
- The sequential script was not run again, so the long steps have no
  before time of their own, and the wall time on an idle machine is an
  estimate.
- An interrupted run was not tried. The lanes are background jobs of the
  script, so an interrupt from the terminal reaches them, but a signal sent
  to ``make`` alone does not.
