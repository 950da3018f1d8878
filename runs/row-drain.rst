Row of four copies, worst-case drain
====================================

The drain budget in the plan counts about 5,928 cycles for four abutted
copies whose zoomed bursts come last, back to back, before the boundary
burst. The single-copy bench measures 5,762 cycles, so the row's figure
comes from ``make row-bench`` (tb/fxc_row_tb.sv, mk/row.mk).

The bench abuts four default copies west to east, each with its own APB
port, instance number and 24-channel table with one zoomed entry. Each copy
gets one coarse burst for each of its other 23 entries, then the four zoomed
bursts start at cycles -64, -48, -32 and -16, and an unowned boundary burst
at cycle 0. The drain is counted from the boundary burst's first beat at the
west stream input to the last beat at the east chain output. Every own
result is compared in order, tag and both sums, with the reference model's
results, and a second check requires each copy's 1,440 tags exactly once.
After the drain each copy's drop counter and status read 0 on its own port,
and the east stream output equals the west input 12 cycles later.

All register work of the four ports now goes through the shared script
reader, whose port field is four bits wide (bits 19:16 of the address
word), so the row bench needs no register files of its own. The run of the
plan's order gave the same figures after that change as before it, down to
each copy's first and last beat.

Runs
----

``make row-bench`` builds the bench once and runs four cases:

- worst: data seed 301, no upstream traffic, ``chain_out_ready`` high.
- upstream: as worst, with 1,000 upstream beats at the west chain input while
  the copies integrate, each required to take exactly 12 cycles, and 64 more
  at random intervals from the boundary on. The plan's count leaves 72 cycles
  under 6,000 for them.
- backpressure: as worst, with ``chain_out_ready`` high in 60% of the cycles
  at random from the boundary on.
- seed: as worst with data seed 302, which gives other channels, offsets,
  zoomed entries and samples.

With upstream beats the drain runs to the last of all beats, own and
upstream. With backpressure no beat can leave the row in a cycle with
``chain_out_ready`` low, so the 6,000-cycle limit is applied to the cycles
with it high. Without backpressure the two counts are the same.

Each case was also run in all 24 orders of the four zoomed bursts in the
same slots (``make row-bench-NAME ROW_ORDER=...``, 96 runs):

============ =========== ================= ======================== ==============
Run          Order 0123  All 24 orders     Cycles with ready high   Against 6,000
============ =========== ================= ======================== ==============
worst        5,894       5,894 to 5,918    as the drain             82 under
upstream     5,900       5,900 to 5,924    as the drain             76 under
backpressure 9,627       9,627 to 9,650    5,810 to 5,828           172 under
seed         5,894       5,894 to 5,918    as the drain             82 under
============ =========== ================= ======================== ==============

The worst order of worst and seed is 3, 0, 2, 1 (``ROW_ORDER=3021``).
Upstream reaches 5,924 and backpressure 9,650 (5,828 with ready high) in
four orders each, 3210 and 2310 among them. The burst times do not depend
on the data, so the seed case drains in the same cycle as worst in every
order. Every run passed.

Plan's order, worst::

   ROW copy 0: 1440 beats, 0 tags missing, first at 17, last at 5876 cycles
   ROW copy 1: 1440 beats, 0 tags missing, first at 21, last at 5894 cycles
   ROW copy 2: 1440 beats, 0 tags missing, first at 19, last at 4503 cycles
   ROW copy 3: 1440 beats, 0 tags missing, first at 18, last at 3079 cycles
   ROW idle cycles at the east end during the drain: 135, longest pause 118 from 155 to 273
   ROW 0 upstream beats, chain_out_ready high in 5894 of the 5894 cycles to the last beat
   FIGURE row_drain_cycles 5894
   FIGURE stream_latency_cycles 12
   BENCH PASS

Plan's order, upstream::

   ROW idle cycles at the east end during the drain: 77, longest pause 37 from 236 to 273
   ROW 1064 upstream beats, chain_out_ready high in 5900 of the 5900 cycles to the last beat
   FIGURE row_drain_cycles 5900

Plan's order, backpressure::

   ROW copy 1: 1440 beats, 0 tags missing, first at 30, last at 9627 cycles
   ROW idle cycles at the east end during the drain: 51, longest pause 80 from 193 to 273
   ROW 0 upstream beats, chain_out_ready high in 5810 of the 9627 cycles to the last beat
   FIGURE row_drain_cycles 9627

The 64 upstream beats cost only 6 cycles, since 58 of them take cycles in
which the east end would otherwise idle while the banks are busy with the
zoomed bursts' slots (the idle cycles fall from 135 to 77). Under
backpressure the row needs fewer cycles with ready high than without it
(5,810 against 5,894), because part of the stalls falls into that same
window.

Failing runs
------------

``make row-bench-negative`` runs the worst case with ``+drain_limit=5000``
and with one expected sum changed by one bit. Both must end with a non-zero
exit status and a BENCH FAIL line::

   ERROR row_drain cycle 12301: row drained in 5894 cycles with chain_out_ready high, limit 5000
   BENCH FAIL (1 errors)
   NEGATIVE row bench (limit) failed as it must, exit 1
   ERROR row_drain cycle 9631: own result 560: expected tag 1510 (coarse parity 0 instance 1 baseline 20 index 16) re 12392 im 1161, seen tag 1510 (coarse parity 0 instance 1 baseline 20 index 16) re 12392 im 1160
   BENCH FAIL (1 errors)
   NEGATIVE row bench (planted) failed as it must, exit 1

``python3 tests/own/bench_exit/planted_error.py`` runs this target together
with the same planted error in ``fxc_tb`` and ``fxc_pair_tb``.

Not covered
-----------

- Coarse bursts still pending at the boundary, and an owned boundary burst.
- More than 64 upstream beats during the drain, for which the plan's count
  no longer leaves room under 6,000.
- Backpressure other than 60% at random, such as long holds.
- Other seeds than 301 and 302, and other parameters than the default.
- The east end paused for at most 142 cycles in any order (3, 0, 2, 1)
  against the 156 that the plan allows, presumably because results already
  in the drain and chain buffers cover part of that window. That was not
  traced inside the copies.
