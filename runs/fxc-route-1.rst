fxc detailed route, round 1
===========================

Detailed routing ran on the global routes of round G2 (runs/fxc-cts-4.rst),
on eight threads with the flow's stock router settings, signals on M2 to M7.
The router ended with no violation after 3 h 24 min (3 h 36 min with pin
access), at a peak of 26.7 GB: 464,407 um of wire and 737,708 vias.

Progress
--------

=========== ========== ============ ==========
Pass        Elapsed    Violations   Memory
=========== ========== ============ ==========
0           48 min     25,588       23.1 GB
1           72 min     3,321        24.5 GB
2           53 min     2,186        24.1 GB
3           25 min     45           23.9 GB
4 to 6      2 min      9, 2, 2
7           3 min      0
=========== ========== ============ ==========

Pin access took 7 minutes more. After the first pass::

   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0      0    222      0    136      0     22      0      1      0
   EOL                  0      0   1278      0    193      0    125      0      3      0      4      0      0
   Metal Spacing       37      0    567      0   1103      0    390      0     49      0     12      0      0
   Recheck             31      0   5786      0   3406      0    627      0     73      0     14      0      1
   Short                0      1   2435     71    425     18    289     14     37      8     64      1      1
   eolKeepOut           0      0   6963      0    640      0    511      0     18      0     12      0      0

after the second::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
   CutSpcTbl            0      0      0      0     57      0     25      0      2      0
   EOL                  0    225      0     28      0     26      0      2      0      2
   Metal Spacing       23     54      0    466      0     59      0     14      0      2
   Recheck             20    467      0    346      0     43      0      0      0      0
   Short                0    129      1     66      0     16      0      0      0      0
   eolKeepOut           0   1008      0    120      0    108      0      6      0      6

After the third pass::

   Viol/Layer          M1     M2     M3     V3     M4     V4     M5     V5
   CutSpcTbl            0      0      0     33      0     15      0      2
   EOL                  0    165     13      0     13      0      0      0
   Metal Spacing       15     27    273      0     25      0      6      0
   Recheck             14    329    238      0     23      0      0      0
   Short                0     93     34      0      9      0      0      0
   eolKeepOut           0    750     59      0     50      0      0      0

Diagnosis
---------

The first three passes took 2 h 53 min of the route. Most violations were
end-of-line and spacing on M2 and M3, the layers that global routing filled
most (34.5% and 25.9%, against 5.2% on M5 and 0.07% on M7). Where the first
passes' violations sat was not read, since the router keeps no marker file
of its intermediate passes.

Final report
------------

The flow's final report, on parasitics extracted from the routed layout and
both corners loaded in one session, read::

   tns max -53.86
   worst slack max -13.97

and a hold miss of -7.35 ps at FF on the output ``stream_out_data[39]``,
whose -60 ps minimum budget counts from the reference register's clock
(177.4 ps there, a clock-gated FFT register) while its own register is
clocked earlier. The worst setup paths were not read before this record was
written. These are the flow's figures, not the sign-off's, and the ECO stage
is meant for them.

Next
----

- Judge at global route a higher resource adjustment on M2 and M3, which
  moves demand to M4 to M6, where usage is low, to shorten the first passes.
- Read the worst setup paths, run the ECO stage, then the views and the
  full sign-off run.
