fxc clock tree, round 1
=======================

Round 1 built the first clock tree of ``fxc`` on the placed database of
placement round 4. The SRAM clock pins were cut before the tree and joined to
the ungated register tree after it. The 144 clock gates that stood more than
5 um from the centre of their registers were moved there and legalized (largest
move 18.7 um in legalization). Clock wires were estimated on M5.

The round settled the buffer list and stopped in hold repair.

Buffer list
-----------

Four trees were compared in a scratch session, each measured at SS on
placement parasitics before any timing repair. The insertion is the latest
rising arrival at a flop's clock pin and includes the 41 ps of the clock
port's driving cell.

=================================== ============= ========= ============
Tree                                core_clk      Skew      Port regs
=================================== ============= ========= ============
BUFx12f LVT                         370 to 479 ps 109 ps    383 to 429
BUFx12f SLVT                        294 to 375 ps 82 ps     294 to 330
BUFx12f SLVT, BUFx16f SLVT root     293 to 373 ps 80 ps     301 to 328
BUFx16f SLVT, clusters 30 and 60 um 306 to 372 ps 65 ps     315 to 335
=================================== ============= ========= ============

The LVT tree failed the window check of the post-tree step, as it should::

   Clock window, with 0 window buffers
     core_clk   12307 flops  insertion  370.4 to  479.4 ps  skew 109.0 ps
     port         304 flops  insertion  382.9 to  428.6 ps  outside 304
   Error: the clock tree misses the insertion window

The last tree was kept. Adding ``-balance_levels`` changed nothing. No tree
met the cap of 350 ps at every flop. The latest flops sit behind gated
branches (drain data slot 1 up to 372 ps, lane 3 align and coarse up to
368 ps, the FFT update gate up to 366 ps). Every path also carries 41 ps for
the clock port's driving cell and 47 to 63 ps for the trunk from the
south-west pin to the root buffer at the centre of the core. The port registers sit well inside their window, so
the correction step added no buffers here.

To test the correction itself, the LVT tree was run with a window of 400 to
450 ps. Thirteen buffers on leaf nets moved all 72 early port registers in::

   port         304 flops  insertion  382.9 to  428.6 ps  outside 72
   Window buffers added: 13
   port         304 flops  insertion  401.4 to  432.5 ps  outside 0

The connectivity check after the tree was also run on a tree whose SRAM clock
pins had not been joined again, and failed with all eight SRAMs listed.

Timing repair
-------------

With the constraints read again on the built tree, setup at SS started at
-183.1 ps on 721 endpoints. The worst paths end at the clock gates' enables
(``u_regs.u_active_gate.u_icg/ENA``) and in the drain. A gate is clocked
about 90 ps ahead of its registers, so its enable check loses that time.
Repair left -21.4 ps on 23 endpoints.

Hold at FF failed on 8,018 endpoints (-148.3 ps, -107 ns). Most are scan
shift paths between neighbouring flops on different gated subtrees, and the
SRAM data inputs (``g_pair[2].u_accum.g_bank[1].u_bank.u_ram/wd_in``). Repair
stopped at the buffer cap::

   final |  0 | 14318 |  0 | +5.4% | -18.571 | -4412.215 | ...cell_real[13]$_DFF_P_/SI
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 14318 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

For round 2 the cap was raised to 40% of the instances and the hold margin
lowered from 10 to 5 ps.
