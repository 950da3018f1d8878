fxc sign-off, run 2 (round 6, routed database)
==============================================

Round 6 (runs/fxc-round-6.rst) was routed on twelve threads in 57 min with
no violation left (23,563, 2,872, 1,767, 56, 3, 3 and 0 after the passes),
467,952 um of signal wire and 721,149 vias, at a peak of 28.6 GB. The flow's
final report on its own extraction read +18.77 ps of setup and no slew or
capacitance miss.

``signoff run signoff/fxc.toml --record`` (every check, five cores, 29 min,
commit 36feb41) judged that database. Its only real miss is one hold path of
1.03 ps; the other four failures are pending rows of run 1 under which
nothing fails any more::

   PASS  lock, placement, size, structure, grid, design, equiv, lvs, crossings,
         bench, macros, power, parasitics, corners, coverage, exceptions,
         constrained, sdc, routing, rtl, gatesim, drc, mutants, goals
   N/A   frozen, rebuilt, antenna, levels, faults
   FAIL  slack        hold/func/FF and hold/shift/FF: -1.03 ps, cap_set to
                      fft_done_set, 1 of 25,967 endpoints
   FAIL  electrical, clocks, ir, record: nothing fails under their pending rows

The run wrote its 18 main figures to runs/signoff.csv.

================================== ================ ================
Figure                             Run 1 (round 4)  Run 2 (round 6)
================================== ================ ================
Setup slack at SS                  -29.19 ps        +18.77 ps
Hold slack at FF                   -5.12 ps         -1.03 ps
Data pins over 320 ps at SS        55               0
Clock-pin slew at TT               61.5 ps          37.1 ps
Static drop                        1.58%            0.44% (3.05 mV)
Power (TT, bench workload)         84.65 mW         84.73 mW
Cell area                          10,449 um2       10,447 um2
Signal wire                        467,420 um       467,952 um
Clock latency (mean, SS)           289.0 ps         289.8 ps
Clock skew                         70.0 ps          57.6 ps
================================== ================ ================

The hold miss is a path that launches from a gated branch at 173 ps and is
captured on the ungated register tree at 214 ps, with 53 ps of logic in
between::

     0.1731 ^ cap_set$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     0.2110 ^ cap_set$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     0.2164 v _111742_/Y (NAND2x1_ASAP7_75t_L)
     0.2261 v _111743_/Y (OA21x2_ASAP7_75t_L)
     0.2271   data required time
    -0.0010   slack (VIOLATED)

On the flow's own extraction the same path met hold, so the global-route
repair, whose margin is 5 ps, did not see it.

Own checks on the same database: clock insertion 258.6 to 317.1 ps with
58.5 ps of skew, port registers 258.6 to 305.1 ps (``make check-clock``);
utilization 53.6% at the start; SLVT 3.2% of the cells; the three Liberty
views within 1.43 ps of the block's STA on all 1,594 arcs; scan shift of all
nine chains and the four-state run of the routed netlist pass.

DRC ran the kit's deck on 77 of the die's 384 windows, as sign-off draws
them; 51,978 markers in 14 rules that stock blocks also break were not
judged.
