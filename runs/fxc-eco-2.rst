fxc ECO, round 6 (cell swaps)
=============================

Sign-off run 2 (runs/fxc-signoff-2.rst) left one hold miss on the routed
database of round 6: ``cap_set`` to ``fft_done_set``, -1.03 ps at FF in both
modes. The launching register sits behind the ingest burst gate at 173 ps,
the capturing one on the ungated register tree at 214 ps.

Rerouting ECO
-------------

``make eco-repair`` with sign-off's SPEF, a 1 ps hold margin and the
committed port delays found the same figure (-1.03 ps, one endpoint) and
inserted two HB4 delay cells on the path, with four nets to reroute. Its
detailed route again stopped with DRT-1231 on pins that the repair did not
touch (the scan enables of ``u_fft.input_imag[2][11]`` and
``u_fft.entry_sample[134]``), each after about 25 minutes of the router's
first pass over the whole die, and the third attempt was stopped. The stage
stays as it was; it now writes the variant ``eco-route``.

Swap ECO
--------

``cap_set`` is the only register behind ``clkbuf_1_1__f_u_ingest.burst_clk``
(besides a dummy load), and ``clkbuf_0_u_ingest.burst_clk`` feeds the two
halves of the burst clock. Both were BUFx16f in SLVT; the LVT master has the
same outline and pins, so it changes no wire. ``make eco-swap``
(flow/fxc/eco_swap.tcl, list in flow/fxc/eco/swaps.tcl) checks each outline
and pin, swaps the masters, reads the input's parasitics again and fails on
any setup or hold violation left, then writes the variant ``eco`` and takes
the flow's final report and GDS steps. On sign-off's SPEF of run 2::

   ECO before: setup worst slack 18.77 ps, total negative slack 0.00 ps, 0 violating endpoints
   ECO before: hold worst slack -1.03 ps, total negative slack -1.03 ps, 1 violating endpoints
   ECO swap: clkbuf_1_1__f_u_ingest.burst_clk BUFx16f_ASAP7_75t_SL -> BUFx16f_ASAP7_75t_L
   ECO swap: clkbuf_0_u_ingest.burst_clk BUFx16f_ASAP7_75t_SL -> BUFx16f_ASAP7_75t_L
   ECO after: setup worst slack 18.77 ps, total negative slack 0.00 ps, 0 violating endpoints
   ECO after: hold worst slack 0.29 ps, total negative slack 0.00 ps, 0 violating endpoints

A trial with the first buffer alone left -0.37 ps. The margin of 0.29 ps is
thin; it is the figure that sign-off judges, since its timing reads the same
extraction. The stage took 4 minutes and the final report and GDS 12 more.

The hand-off is now the ``eco`` variant (``FXC_HANDOFF``, and the sign-off
configurations' default variant).

Sign-off run 3
--------------

``signoff run signoff/fxc.toml --record`` on the ``eco`` variant (every
check, five cores, 32 min) ended::

   SIGNOFF PASS fxc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

with hold at +0.29 ps, setup +18.77 ps, drop 0.44%, clock-pin slew 37.1 ps,
skew 57.6 ps and 84.73 mW. It wrote runs/signoff.csv, against which later
runs are compared; of the 18 figures only the hold slack moved from run 2.
``make views`` and ``make check-liberty`` on the variant gave every arc of
the three Liberty views within 1.43 ps of the block's STA.
