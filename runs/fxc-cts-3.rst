fxc global route, round 1
=========================

Global routing ran with ``make grt`` on the tree of round 2 (the version
before the SRAM clock buffers), with signals on M2 to M7 and clocks on M4 to
M7.

Congestion
----------

The first pass overflowed and the router cleared it in 21 of its 30 extra
iterations. After five of them, 14 tiles still overflowed, all within
x = 49 to 78 um and y = 26 to 46 um, where the FFT sits west of centre.
Their nets include the leaf nets of the ``g_beat`` and ``g_z_row`` clock
subtrees. The final usage is low above M4::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              692376        266590           38.50%             0 /  0 /  0
   M3              949414        300383           31.64%             0 /  0 /  0
   M4              731001        222929           30.50%             0 /  0 /  0
   M5              797790         82639           10.36%             0 /  0 /  0
   M6              592017        118718           20.05%             0 /  0 /  0
   M7              599010          9573            1.60%             0 /  0 /  0
   Total          4361608       1000832           22.95%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 717663 um

Pin access took 11 minutes and the first routing pass another 11 on six
threads.

Design repair on the routed parasitics fixed 41 slew and one capacitance
violation with 77 buffers. The incremental route after it wrote no
congestion report.

The overflow check of the stage reads only the final congestion report of
each routing pass. It was run on a copy of the router's report from its
15th extra iteration, renamed as the report after timing repair, and failed
as it should. An empty report passed.

Timing on global routes
-----------------------

The routed parasitics cost the tree step's margin. Setup at SS went back to
-149.1 ps on 793 endpoints, against +3.4 ps on ``core_clk`` after the tree.
The stage's repair brought it to -23.5 ps on 37 endpoints (endpoint TNS
-376 ps), with 163 resized cells, 25 buffers and one clone. Hold at FF then
failed on 1,434 endpoints, most of them scan inputs.

Hold repair did not converge. After 1,200 iterations the worst endpoint
(``u_fft.g_beat[5].data[107]/SI``) stayed at -19.3 ps and the TNS at
-267.4 ps for the last 300 iterations, while buffers were still added::

   Iteration | Resized | Buffers | Cloned Gates |   Area   |   WNS   |   TNS   | Endpoint
          90 |       0 |     163 |            0 |    +0.1% | -19.305 | -1054.459 | u_fft.g_beat[5].data[107]$_DFF_P_/SI
         560 |       0 |     668 |            0 |    +0.2% | -19.305 |  -272.773 | u_fft.g_beat[5].data[107]$_DFF_P_/SI
        1200 |       0 |     349 |            0 |    +0.5% | -19.305 |  -267.371 | u_fft.g_beat[5].data[107]$_DFF_P_/SI

The run was stopped there, 42 minutes in, so the stage wrote no database.
The incremental route after repair, the stage's own timing report and the
post-route step (timing at SS and FF on the final routes, the clock window
on routed parasitics, the overflow check) did not run.

Open
----

- Why repair cannot move the hold endpoint at ``u_fft.g_beat[5].data[107]/SI``
  was not looked into. A stalled repair of this kind should be cut short with
  a lower iteration limit, or the few endpoints mended by hand with
  ``insert_buffer``, before the stage is run again.
- Routed parasitics cost about 150 ps of setup against the placement
  estimate, which was not broken down.
- Global route should be run again on a tree with the SRAM clock buffers.
