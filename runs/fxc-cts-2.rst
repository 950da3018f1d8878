fxc clock tree, round 2
=======================

Round 2 ran ``make cts`` with the tree of round 1 (BUFx16f SLVT, clusters of
30 sinks within 60 um), the hold buffer cap raised to 40% of the instances
and a hold margin of 5 ps. The cap of 350 ps at every flop was relaxed to
375 ps on the command line (``FXC_MAX_INSERTION=375``), because no tree of
round 1 met it. The window was otherwise checked as configured.

Clock tree
----------

The figures are at SS on placement parasitics, after the tree's cells were
legalized. They did not change through timing repair.

============================ ==================== ==============
Figure                       Value                Target
============================ ==================== ==============
core_clk insertion, 12,307   301.9 to 374.6 ps    at most 350 ps
core_clk skew                72.7 ps              at most 80 ps
Port registers, 304          314.9 to 334.6 ps    250 to 350 ps
apb_clk insertion, 55        130.3 to 134.3 ps
Window buffers added         0
============================ ==================== ==============

::

   Clock window, after_repair (flops at most 375 ps, skew at most 80 ps, port registers 250 to 350 ps)
     core_clk   12307 flops  insertion  301.9 to  374.6 ps  skew  72.7 ps
     apb_clk       55 flops  insertion  130.3 to  134.3 ps  skew   4.0 ps
     port         304 flops  insertion  314.9 to  334.6 ps  outside 0
   Every register, clock gate and SRAM is on a clock tree.

After the tree every clock gate drives only the root buffer of its subtree,
which stands within 13.6 um of it. Before the gates were moved, 106 of the
156 gates stood more than 15 um from the centre of their registers, and the
farthest stood 123 um away.

The SRAM clock pins joined the leaf nets ``clknet_leaf_5``, ``_6`` and
``_11`` of the register tree. The banks of pair 2 are 50 and 68 um from the
driver of their leaf net.

Timing
------

========================= ================= =================
Figure                    Before repair     After repair
========================= ================= =================
Setup WNS (SS)            -183.1 ps         -22.2 ps
Setup TNS (SS)            -54,686 ps        -274.9 ps
Setup violations          721               23
Hold endpoints (FF)       6,315 failing     WNS -2.3 ps
Hold TNS (FF)                               -2.4 ps
Hold buffers                                14,296 (+5.4% area)
========================= ================= =================

The worst setup path is the reset's bound from ``core_rst_n`` to
``u_drain.pass[2]`` (-22.2 ps). Its input delay counts from the reference
pin's clock arrival (335 ps), which ``-ignore_clock_latency`` does not
remove, so the 1,000 ps bound loses the tree's latency. The worst
``core_clk`` register path has +3.4 ps, from ``u_fft.step[0]`` to
``u_fft.input_real``, and it still starts at a leaf net with 18 loads and
104 ps of slew (see below). The worst hold path at FF (-2.3 ps) runs from
``g_pair[1].u_accum.capture_addr[6]`` to ``merge_addr[6]``, across two gated
subtrees.

SRAM clock slew
---------------

Hung on the leaf nets directly, the SRAM clock pins slowed those nets. A
scratch session on this round's result measured the SRAM clock pins before
and after a BUFx16f at each pin:

============================== ============== ==============
SRAM clock pin                 Slew, arrival  With a buffer
============================== ============== ==============
pair 0 banks                   68 to 80 ps    21 ps
pair 1 banks                   106 to 135 ps  21 to 22 ps
pair 2 banks                   226 to 250 ps  22 to 23 ps
staging register files         107 to 122 ps  21 to 23 ps
Arrival, all ten               388 to 494 ps  386 to 434 ps
============================== ============== ==============

The post-tree step now puts that buffer at each SRAM clock pin. This change
was measured in the scratch session only and has not yet run through
``make cts``.

Also seen in that session: the scan-mode input of the clock gates in pairs 1
and 2 and lanes 4 and 5 (``u_icg/SE``) reaches 322 to 353 ps of slew, against
a limit of 320 ps. The net grew longer when the gates were moved, and no
design repair runs in the tree step.

Open
----

- The configuration keeps the cap of 350 ps, so ``make cts`` stops at the
  window check on this tree until the latest gated branches come about
  25 ps earlier.
- The hold repair needed 14,296 buffers, mostly on scan shift paths between
  gated subtrees that are up to 73 ps apart.
- The reset's bound from ``core_rst_n`` misses by 22.2 ps through the
  reference pin's latency. This is a matter for the constraints.
