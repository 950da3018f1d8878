Row of four copies, worst-case drain
====================================

The drain budget in the plan counts about 5,928 cycles for four abutted
copies whose zoomed bursts come last, back to back, before the boundary
burst. The single-copy bench measures 5,762 cycles, so the four-copy case
rested on that count until ``make row-bench`` (tb/fxc_row_tb.sv).

The bench abuts four default copies west to east, each with its own APB
port, instance number and 24-channel table with one zoomed entry, and no
upstream traffic at the west chain input. Each copy gets one coarse burst
for each of its other 23 entries, then the four zoomed bursts start at
cycles -64, -48, -32 and -16, and an unowned boundary burst at cycle 0. The
drain is counted from the boundary burst's first beat at the west stream
input to the last of the 5,760 result beats at the east chain output. Every
beat is compared in order, tag and both sums, with the reference model's
results, and a second check requires each copy's 1,440 tags exactly once.
After the drain each copy's drop counter and status read 0, and the east
stream output equals the west input 12 cycles later.

::

   ROW copy 0: 1440 beats, 0 tags missing, first at 17, last at 5876 cycles
   ROW copy 1: 1440 beats, 0 tags missing, first at 21, last at 5894 cycles
   ROW copy 2: 1440 beats, 0 tags missing, first at 19, last at 4503 cycles
   ROW copy 3: 1440 beats, 0 tags missing, first at 18, last at 3079 cycles
   FIGURE stream_latency_cycles 12
   ROW idle cycles at the east end during the drain: 135, longest pause 118 from 155 to 273
   FIGURE row_drain_cycles 5894
   PASS

=========================== ============ =================
Order of the zoomed bursts  Drain        Against 6,000
=========================== ============ =================
0, 1, 2, 3 (the plan's)     5,894        106 under
3, 0, 2, 1 (worst of 24)    5,918        82 under
=========================== ============ =================

All 24 orders of the zoomed bursts in the same four slots drained in 5,894
to 5,918 cycles; ``make row-bench ROW_ORDER=3021`` repeats the worst. The
chain paused for 118 cycles against the 156 that the plan allows, since
results already in the drain and chain buffers cover part of that window;
that was not traced inside the copies.

With ``+drain_limit=5000`` the same run fails (``make row-bench-negative``)::

   FIGURE row_drain_cycles 5894
   ERROR row_drain cycle 12301: row drained in 5894 cycles, limit 5000
   FAIL (1 errors)

Not covered: coarse bursts still pending at the boundary, an owned boundary
burst, upstream traffic at the west end, backpressure at the east end, other
data seeds than 301, and other parameters than the default.

Two weaknesses of the shared bench code were found while writing this bench.
Its script reader takes the APB port from one bit, so it can drive only two
ports (the row bench runs its register work itself), and it ends a failing
run with ``$finish``, whose exit status is 0. Sign-off reads the printed
BENCH FAIL line, so its bench check is not affected; the row bench stops with
``$fatal`` and its make target also requires a PASS line.
