fxc, extraction gap and query swap ECO (round 6)
================================================

The routed database of round 6 met hold in the flow's last repair, on
global routes, and missed it at sign-off by 1.03 ps at FF (``cap_set`` to
``fft_done_set``). Every endpoint of that database was timed on the flow's
parasitics and on sign-off's to see where the slack goes. The repair margins
are derived from it, and an ECO that finds its cells through the timer
replaces the hand-written swap list.

Method
------

``scripts/extraction_gap.py`` runs ``scripts/extraction_gap.tcl`` in one
OpenROAD session for each source, check, mode and corner, four at a time on
one thread each. Each session is set up as sign-off's timing scripts set up
theirs:

- only that corner's Liberty, the list that sign-off's own timing script of
  the run loaded (its SEQ copies included), with the SRAM views;
- the mode's committed SDC files read from the repository root after
  ``clock_tree_built``, propagated clocks, OCV, recovery, removal and
  clock-gating checks;
- parasitics read before the SDC and again after it, and a failure if any
  loaded driver has no parasitics.

The three sources are the flow's ``6_final.spef`` and sign-off's
``parasitics/SS.spef`` and ``FF.spef`` (run ``fxc-eco``), both on
``base/6_final.odb``, and the estimate of ``base/5_1_grt.odb``
(``estimate_parasitics -global_routing`` with the platform's layer RC), which
is what the flow's repair saw. Setup is timed at SS in the functional mode,
hold at FF in both modes. The gap of an endpoint is sign-off's routed slack
minus the other figure, so a negative gap is slack lost.

::

   python3 scripts/extraction_gap.py          # 9 sessions, 200 s, build/eco-dev/gap

Gap
---

=============================== ============== ========= ======== ========= =======
Comparison                      Check          Endpoints Worst    1st pct.  Mean
=============================== ============== ========= ======== ========= =======
Flow SPEF, routed               setup func SS  26,253    0.00     0.00      0.00
Flow SPEF, routed               hold func FF   26,228    0.00     0.00      0.00
Flow SPEF, routed               hold shift FF  25,883    0.00     0.00      0.00
Global-route estimate           setup func SS  26,253    -51.60   -14.77    +8.52
Global-route estimate           hold func FF   26,228    -30.33   -10.72    -1.29
Global-route estimate           hold shift FF  25,883    -30.39   -10.70    -1.23
=============================== ============== ========= ======== ========= =======

Values in ps. Every endpoint exists in both databases. Near their limits the
global-route gaps are:

=================================== ========= ======== ========= =======
Endpoints near the limit            Endpoints Worst    1st pct.  Mean
=================================== ========= ======== ========= =======
Setup, registers under 100 ps       323       -30.51   -29.77    +8.88
Hold func, registers under 20 ps    9,444     -10.31   -4.61     -0.55
Hold func, ports under 20 ps        112       -17.19   -16.83    -4.36
Hold shift, ports under 20 ps       43        -13.95   -13.95    -4.23
=================================== ========= ======== ========= =======

For ports, "under 20 ps" counts after the flow's 10 ps port hold margin.

Sign-off's extraction and the flow's are the same. The two SPEF files differ
only in their date and in the master names of the two swapped clock buffers,
and no endpoint moves by as much as 0.0001 ps between them. Both come from
OpenRCX with the platform's rules file, so the -1.03 ps was already in the
flow's own SPEF. The flow's final report, which reads the SPEF once for both
corners, lists the path at -2.37 ps. Read once for each corner, as the ECO
stage does, the flow's SPEF gives -1.03 ps.

The slack is lost between the global-route estimate and the routed wires.
``fft_done_set/D`` had +5.35 ps on global routes in sign-off's constraints
and -1.03 ps routed (-6.38 ps). The largest hold losses are on output ports
(``stream_out_data[6]``, -30.3 ps from +40.8 ps) and on long scan paths, and
the largest setup loss (-51.6 ps) is on a path with 325 ps of slack.

Margins
-------

A repair margin must cover the gap of the endpoints that the repair leaves
near it. The worst gap of the endpoints near the limit is taken, rounded up to
a whole ps:

===================== ===== =========== ==========================================
Setting               Now   Recommended Basis
===================== ===== =========== ==========================================
FXC_HOLD_MARGIN       5     11          registers within 20 ps lost up to 10.31 ps
FXC_PORT_HOLD_MARGIN  10    10          ports lost up to 17.19 ps, under 11 + 10
FXC_SETUP_MARGIN      30    31          registers within 100 ps lost up to 30.51 ps
===================== ===== =========== ==========================================

As a cross-check, the script also lifts every endpoint to a trial margin and
adds its own gap. For register hold, 7 ps is the least that clears round 6
(+0.45 ps at ``u_sched.shift_id``), and 11 ps leaves +2.91 ps. Ports clear with
the port margin alone (+5.98 ps). Setup gives no figure this way, because no
endpoint was under 38 ps on global routes. The setup recommendation therefore
rests on the near-limit gap alone. The flow's repair saw less setup slack than
these sessions (+33.1 ps in the round 6 record against +38.2 ps), because its
SDC leaves ``scan_en`` free.

FXC_HOLD_MARGIN is also the tree stage's hold margin. Raising it to 11 ps
adds hold buffers in both stages. On global routes 1,204 register endpoints
sat between 5 and 11 ps. The number of buffers this takes was not measured.
The routed extraction needs no margin of its own, since it is sign-off's.

Query swap ECO
--------------

``make eco-swap`` (flow/fxc/eco_swap.tcl with flow/fxc/eco/procs.tcl) no
longer reads a list. It loads the routed database with both corners, reads the
SPEF once for each and fails if any loaded driver is left bare. It then asks
the timer for every hold endpoint under ``FXC_SWAP_HOLD_TARGET``. For each
such endpoint the worst path gives two kinds of candidates:

- data cells between the launching register and the endpoint, the most setup
  slack first;
- clock buffers on the launch path that the capture path does not share, from
  the register up.

A candidate takes the next slower flavour of its master (SL, L, R) that the
database and both corners' Liberty hold. The outline and pins are checked, and
the swap is timed at once. It is taken back unless all of the following hold:

- the endpoint gains;
- the cell's own setup slack stays above ``FXC_SWAP_SETUP_MARGIN`` (for a
  clock buffer, that of every path its branch launches);
- no setup check fails;
- no other endpoint under the target loses;
- no slew or capacitance limit is newly broken.

The stage reads the SPEF again at the end. It fails if any endpoint is still
under the target or a setup, slew or capacitance violation appears. With
nothing under the target, it writes the input unchanged. Its output is the
same variant as before (``6_1_fill.odb`` and ``.sdc``, then ``eco-finish``).

The defaults are a 1 ps hold target, a 10 ps setup margin and three passes.
The target need only clear zero, since the routed gap is 0 ps. The 1 ps keeps
the result clear of rounding in the reports. On the flow's own SPEF the target
grows by ``FXC_SWAP_HOLD_GAP``, 0 ps by the table above. The setup margin is a
choice that keeps the swaps off paths near the block's setup figure.

::

   make eco-swap NUM_CORES=4 FXC_ECO_VARIANT=ecodev \
        FXC_SWAP_SPEF=build/signoff/fxc-eco/parasitics/FF.spef

On round 6's base database::

   ECO: 2 hold endpoints under the 1 ps target
   ECO swap refused: clkbuf_1_1__f_u_ingest.burst_clk BUFx16f_ASAP7_75t_SL -> BUFx16f_ASAP7_75t_L, u_sched.shift_id$_DFFE_PP_/D falls to 0.42 ps
   ECO swap: clkbuf_0_u_ingest.burst_clk BUFx16f_ASAP7_75t_SL -> BUFx16f_ASAP7_75t_L (clock), fft_done_set$_DFFE_PP_/D hold -1.03 -> -0.33 ps, setup through it 238.57 ps
   ECO swap: clkbuf_leaf_8_core_clk BUFx16f_ASAP7_75t_SL -> BUFx16f_ASAP7_75t_L (clock), fft_done_set$_DFFE_PP_/D hold -0.33 -> 1.37 ps, setup through it 119.96 ps
   ECO after: setup worst slack 18.77 ps, total negative slack 0.00 ps, 0 violating endpoints
   ECO after: hold worst slack 1.37 ps, total negative slack 0.00 ps, 0 violating endpoints

The two data cells of the path (``NAND2x1`` and ``OA21x2``) are already LVT.
The flow loads no RVT (``ASAP7_USE_VT = LVT SLVT``), so only the launch branch
could be slowed. ``clkbuf_leaf_8_core_clk`` drives the burst gate and three
other clock gates. The registers behind it were all checked by the rules above.
The same run on the flow's own SPEF chose the same two swaps. The DEF of the
result differs from the base's in the two master names alone, and the flow's
extraction of it equals sign-off's SPEF, so no wire moved.

The result was timed on sign-off's extraction in sign-off's way
(``python3 scripts/extraction_gap.py --time DATABASE``):

==================== ================= ================= ==================
Check                Base              Hand list (eco)   Query ECO (ecodev)
==================== ================= ================= ==================
Hold, func, FF       -1.03 ps (1 end.) +0.29 ps          +1.37 ps
Hold, shift, FF      -1.03 ps (1 end.) +0.29 ps          +1.37 ps
Hold, func, TT       +10.54 ps         n/r               +10.54 ps
Setup, func, SS      +18.77 ps         +18.77 ps         +18.77 ps
Setup, func, TT      +245.26 ps        n/r               +245.26 ps
Setup, shift, SS     +6,144.73 ps      n/r               +6,144.95 ps
==================== ================= ================= ==================

The hand-list column is from sign-off run 3. The ECO moved 1,808
functional-mode hold endpoints by more than 0.005 ps. 842 of them lost up to
3.18 ps, and the lowest of those ends at +2.31 ps (``u_sched.step[3]/SI``).
Setup at SS lost up to 10.0 ps on paths that keep at least 106 ps. The stage
took 195 s on four threads, and the whole target 10.5 minutes with the final
report and GDS.

Bad inputs
----------

=========================================== =====================================================
Input                                       Result
=========================================== =====================================================
``extraction_gap.py`` with a missing SPEF   "FAIL extraction gap: build/eco-dev/no-such.spef is
                                            missing", exit 1
Session on a SPEF with every other net      "leaves 34057 loaded drivers ... without parasitics",
removed                                     exit 1, no slack file
Session on an SDC without clocks            "no hold endpoint is timed", exit 1, no slack file
``--time`` on the base database             "FAIL: hold_func_FF: 1 endpoints fail ... -1.03 ps",
                                            exit 1
``eco-swap`` on the half SPEF               stopped after the SPEF read, no database written
``eco-swap`` with a 1,000 ps setup margin   every candidate skipped, "the swaps leave 2 hold
                                            endpoints under the 1 ps target", no database
``eco-swap`` on the ECO's own result        "no hold endpoint is under the 1 ps target", the
                                            input written unchanged
=========================================== =====================================================

Not checked
-----------

- ``signoff run`` was not run on the ``ecodev`` variant. Its DRC, LVS and
  electrical checks at sign-off's corners are open. The ECO counted slew and
  capacitance violations only at the flow's two corners (none).
- The recommended margins were not tried in a flow run. Their cost in hold
  buffers and setup is unknown.
- The global-route figures use sign-off's constraints, not the flow's SDC.
  The flow's own view differs on ports (10 ps tighter) and on paths through
  ``scan_en``.
- The ECO times in the flow's session (both corners, the flow's SDC with
  ``scan_en`` free) and not in sign-off's two modes. Its result was checked
  afterwards in sign-off's sessions, which agreed to 0.01 ps on the worst
  endpoint.
- Data-path swaps to RVT were not exercised, because the flow loads no RVT
  views. They would need ``RVT`` in ``ASAP7_USE_VT``, which also puts RVT into
  synthesis and the GDS merge.
- The gap was measured on one database. Endpoints that were not near their
  limit in round 6 may be in another round.
