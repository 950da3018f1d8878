diff -ruN orig/doc/integration.rst tree/doc/integration.rst
--- orig/doc/integration.rst	2026-12-23 22:26:53.118339553 +0000
+++ tree/doc/integration.rst	2026-12-23 22:26:53.180733311 +0000
@@ -412,10 +412,11 @@
 synchronizer in their own domain. If ``core_rst_n`` rises in cycle ``n``, a
 copy works from cycle ``n + 2``, and ``chain_in_ready`` is high from
 ``n + 3``. Beats offered to the row before every copy works are lost. Then
-both sets of every bank are cleared for 256 cycles (``STATUS.clearing``).
-Registers take the synchronized reset synchronously, so both clocks must run
-while the resets are low. ``core_rst_n`` must stay low for at least 4
-``apb_clk`` cycles, so that the bridge sees it. A transfer is served when its
+both sets of every bank are cleared as after a soft clear
+(``STATUS.clearing``). Registers take the synchronized reset synchronously, so
+both clocks must run while the resets are low. Between transfers ``apb_clk``
+may stop. ``core_rst_n`` must stay low for at least 4 ``apb_clk`` cycles, so
+that the bridge sees it. A transfer is served when its
 setup cycle comes 2 ``apb_clk`` cycles or more after the release of both
 resets. One that comes earlier after the release of ``core_rst_n`` ends with
 PSLVERR.
@@ -424,10 +425,10 @@
 parity, which every copy of a row must count alike. So it must be one net
 for the row and never be used on one copy alone. A single copy is cleared by
 ``CTRL.soft_clear``, which resets its ingest, scheduler, FFT, drain and
-burst queue, clears its banks (``STATUS.clearing`` is 1 for 257 cycles) and
-copies the shadow configuration into the active one. Its stream, parity and
-result chain keep running, and own results that have not yet entered the
-chain are lost.
+burst queue, clears its banks (for the time that *Markethill-FXC interface*,
+section Registers, gives) and copies the shadow configuration into the active
+one. Its stream, parity and result chain keep running, and own results that
+have not yet entered the chain are lost.
 
 The interface sets no order between the two resets. After core reset the
 channel table is empty, so a copy owns nothing until software writes it, and
diff -ruN orig/doc/interface.rst tree/doc/interface.rst
--- orig/doc/interface.rst	2026-12-23 22:26:53.136410588 +0000
+++ tree/doc/interface.rst	2026-12-23 22:27:03.478304050 +0000
@@ -67,15 +67,17 @@
 ================= ============================================================
 
 A burst is well formed when its beats 0 to 15 arrive on 16 consecutive cycles
-with the same channel number and the boundary bit of beat 0. Bursts may be
-separated by any number of idle cycles. Ingest judges every burst at beat 0:
+with the same channel number and the boundary bit of beat 0. The boundary bit
+of beats 1 to 15 is not checked. Bursts may be separated by any number of idle
+cycles. Ingest judges every burst at beat 0, one cycle after that beat is at
+``stream_in``:
 
 - The boundary bit is read on every beat 0, owned or not, and starts a new
   integration there (see Integrations).
 - A burst is owned when ``CTRL.enable`` is 1 and a valid active table entry
   holds its channel number. With several such entries the lowest index wins.
-- An owned burst is taken if the banks are not being cleared, no swap is
-  pending, a raw buffer is free, and, for the zoomed entry, the FFT's input
+- An owned burst is taken if no clear is running (section Registers), no swap
+  is pending, a raw buffer is free, and, for the zoomed entry, the FFT's input
   and a spectra set are free. Otherwise it is dropped and ``DROPS`` counts it.
 - A taken burst is aborted, and counted in ``DROPS``, if any of its beats 1 to
   15 is missing, has another channel number or the wrong beat index. A beat 0
@@ -83,9 +85,17 @@
   beat 0. A beat whose index is not 0 outside a burst is ignored.
 
 Dropped and aborted bursts leave no trace in the sums. An abort and a refused
-beat 0 in one cycle count 2. The beat 0 that aborts a burst may take that
-burst's raw buffer, but a zoomed beat 0 that aborts a zoomed burst still being
-captured is dropped, since the FFT's input is still busy in that cycle.
+beat 0 in one cycle count 2. A burst that a soft clear cuts is not counted in
+``DROPS``. The raw buffer and the spectra set of an aborted burst are free for
+the beat 0 that aborts it.
+
+A zoomed burst taken with its beat 0 at ``stream_in`` in cycle 0 holds the
+FFT's input against zoomed beat 0s at ``stream_in`` in cycles 2 to 106. Each
+beat of another burst that ingest takes in that time can extend the hold by
+one cycle, because the FFT's spectra writes wait for the staging write port.
+If a missing or wrong beat ``k`` aborts the zoomed burst, the hold covers
+cycles 2 to ``k + 1`` instead. A zoomed beat 0 in place of its beat 1
+therefore finds the FFT's input free.
 
 Result chain
 ------------
@@ -112,7 +122,7 @@
 ============ ==========================================================
 ``[15]``     kind: 0 coarse, 1 zoom
 ``[14]``     integration parity of the drained integration
-``[13:12]``  ``INSTANCE`` register
+``[13:12]``  ``INSTANCE`` as it is when the drain forms the result
 ``[11:6]``   baseline, 0 to 35
 ``[5:0]``    entry index 0 to 23 (coarse) or bin 0 to 15 (zoom)
 ============ ==========================================================
@@ -132,19 +142,26 @@
 The integration parity counts boundaries. It starts at 0 after core reset and
 toggles on beat 0 of every burst whose boundary bit is set, in every copy, so
 that all copies of a row agree. Results of an integration carry its parity.
+An integration in which boundaries came while ``CTRL.enable`` was 0 carries
+the parity held just before the boundary that ends it.
 
-At a boundary (beat 0 with the boundary bit, ``CTRL.enable`` = 1, banks not
-being cleared) the copy swaps at once if its previous drain has finished. If
-not, ``STATUS.early_boundary`` is set and the swap is pending until that
-drain finishes. While a swap is pending every owned burst is dropped and
-counted, the boundary burst itself included. A further boundary while a swap is pending merges with it: the
-integration between the two boundaries sends no results. The drained
-integration keeps its own parity, the one the stream held before the first of
-the merged boundaries. With ``CTRL.enable`` = 0, boundaries are ignored and nothing is
-drained.
+At a boundary (beat 0 with the boundary bit, judged with ``CTRL.enable`` = 1
+and not ignored for a clear, section Registers) the copy swaps at once if its
+previous drain has finished. If not, ``STATUS.early_boundary`` is set and
+the swap is pending until that drain finishes. A drain ends in the cycle in
+which the chain's arbiter takes its last result, two cycles before that result
+can be on ``chain_out``. While a swap is pending every owned burst is dropped
+and counted, the boundary burst itself included. A further boundary while a
+swap is pending merges with it: the integration between the two boundaries
+sends no results. The drained integration keeps its own parity, the one the
+stream held before the first of the merged boundaries. With
+``CTRL.enable`` = 0, boundaries are ignored and start no drain. A drain or a
+pending swap under way when ``CTRL.enable`` is cleared completes.
 
 At each swap, if ``CTRL.commit`` is set, the shadow channel table and zoom
-select are copied into the active ones and ``commit`` is cleared.
+select are copied into the active ones and ``commit`` is cleared. A pending
+swap copies the shadows if ``commit`` is set in the cycle in which the swap
+takes place.
 
 Saturation flags
 ~~~~~~~~~~~~~~~~
@@ -208,8 +225,12 @@
                        until then; writing 0 has no effect
 ===== ================ ======================================================
 
-A soft clear starts one core_clk cycle after its write lands, and
-``STATUS.clearing`` is then 1 for 257 cycles. A write that sets both
+A soft clear starts one core_clk cycle after its write lands and lasts 257
+cycles. An owned burst whose beat 0 is judged in any of them is dropped and
+counted in ``DROPS``. ``STATUS.clearing`` is 1 from the second cycle of the
+clear to the first cycle after it, and a boundary judged in the clear's first
+cycle or while ``STATUS.clearing`` is 1 is ignored. A soft clear leaves
+``STATUS.early_boundary`` and ``DROPS`` as they are. A write that sets both
 ``soft_clear`` and ``commit`` leaves ``commit`` at 0, since the clear copies
 the shadows itself.
 
@@ -257,12 +278,23 @@
 ------
 
 ``core_rst_n`` and ``apb_rst_n`` assert at once and release through a two-flop
-synchronizer of their own domain. If ``core_rst_n`` rises in core_clk cycle
-``n``, the core works from cycle ``n + 2``: a beat at ``stream_in`` in cycle
-``n + 2`` is forwarded, and ``chain_in_ready`` is high from cycle ``n + 3``.
-The same count holds for ``apb_rst_n`` in apb_clk cycles: a transfer whose
-setup cycle is cycle ``n + 2`` is served. The bridge also watches
-``core_rst_n`` in apb_clk: if it rises in apb_clk cycle ``m``, a transfer whose
+synchronizer of their own domain. Each reset acts at the first edge of its own
+clock after it falls. Until then the outputs keep their values, and a chain
+beat taken at that edge is lost with the rest.
+
+If ``core_rst_n`` rises in core_clk cycle ``n``, the core works from cycle
+``n + 2``: a beat at ``stream_in`` in cycle ``n + 2`` is forwarded, and
+``chain_in_ready`` is high from cycle ``n + 3``. The banks are then cleared as
+by a soft clear whose first cycle is ``n + 1``. The same count holds for
+``apb_rst_n`` in apb_clk cycles: a transfer whose setup cycle is cycle
+``n + 2`` is served. The master must not start a transfer before cycle
+``n + 2``, since the bridge does not answer one that starts earlier.
+
+The bridge also watches ``core_rst_n`` in apb_clk, through a two-flop
+synchronizer. If ``core_rst_n`` falls in apb_clk cycle ``a``, a transfer whose
+setup cycle is ``a + 2`` or later ends in its first access cycle with
+PSLVERR, and one whose setup cycle is ``a + 1`` ends with PSLVERR in its second
+access cycle. If ``core_rst_n`` rises in apb_clk cycle ``m``, a transfer whose
 setup cycle is ``m + 2`` or later is served, and an earlier one ends with
 PSLVERR.
 
@@ -271,10 +303,9 @@
 ================================ =============================================
 ``core_rst_n`` low               ``stream_out_valid`` and ``chain_out_valid``
                                  low, ``chain_in_ready`` low; beats at
-                                 ``stream_in`` and ``chain_in`` are lost; every
-                                 APB transfer ends in its first access cycle
-                                 with ``apb_pready`` and ``apb_pslverr`` high
-The 256 cycles after core reset  stream and chain pass through; owned bursts
+                                 ``stream_in`` and ``chain_in`` are lost; APB
+                                 transfers end with PSLVERR, as above
+The clear after core reset       stream and chain pass through; owned bursts
                                  are dropped (the table is empty after reset,
                                  so none is owned until software writes it)
 ``apb_rst_n`` low                ``apb_pready`` and ``apb_pslverr`` low, no
@@ -311,8 +342,9 @@
 one cycle                         the write; the write lands in the shadow.
 ``CTRL.commit`` write and swap    The write wins: ``commit`` stays 1, and the
 clear in one cycle                next swap copies again.
-``DROPS`` write and a drop in one The write wins and that drop is not counted.
-cycle
+``DROPS`` write and a drop in one A write that lands in cycle L clears the
+cycle                             drops judged up to L - 1. A drop judged in L
+                                  is counted.
 ``STATUS.early_boundary`` W1C and The new boundary wins: the bit stays 1.
 a new early boundary in one cycle
 Saturation flag: clip and soft    The clear wins: both flags end at 0.
@@ -321,7 +353,9 @@
 in one cycle                      becomes active is cleared, and the clip sets
                                   the flag of its own set, which is never the
                                   one that becomes active.
-Soft clear while clearing         The clear starts again for 256 cycles.
+Soft clear during a clear         The clear starts again one cycle after the
+                                  write lands and runs its full length from
+                                  there (section Registers).
 Boundary and soft clear in one    The soft clear wins; the boundary is not
 cycle                             acted on (the parity still toggles).
 Boundary and drain end in one     The swap takes place in that cycle.
diff -ruN orig/doc/plan.rst tree/doc/plan.rst
--- orig/doc/plan.rst	2026-12-23 22:26:53.136703015 +0000
+++ tree/doc/plan.rst	2026-12-23 22:26:53.181641310 +0000
@@ -203,14 +203,20 @@
    its own flops and then updates its bank word once by read-modify-write.
 6. A zoomed burst runs its six coarse passes interleaved with six zoom passes
    over the 16 bins, one zoom product every second cycle. Each zoom product
-   updates its own bank word.
+   updates its own bank word. A zoomed slot ends with three updates in
+   consecutive cycles (bin 14, the coarse sum, bin 15), and a bank takes one
+   update in two cycles, so each bank queues up to three updates. Three
+   entries hold every spacing of coarse and zoomed bursts, and a write then
+   lands at most 8 cycles after its update.
 7. At the swap the drain starts on the old set. It reads each word once no
    burst of the old integration can still update it, clears the word after
    reading it, and sends one result beat for each baseline and channel (or
    bin) onto the result chain.
 8. After core reset, and after a soft clear, both sets of every bank are
-   cleared in parallel (256 cycles). Owned bursts that arrive meanwhile are
-   dropped and counted.
+   cleared in parallel, one word a cycle. Owned bursts that arrive in any
+   cycle of the clear are dropped and counted. *Markethill-FXC interface*,
+   section Registers, gives the length of a clear, and of one that another
+   soft clear restarts.
 
 Pipelines
 ~~~~~~~~~
@@ -233,9 +239,9 @@
 MAC lane           1 station select, 2 partial products, 3 conjugate sum and
                    one-hot shift decode, 4 exponent alignment, 5 integration
                    with saturation; latency 5
-Accumulator pair   two-entry update queue, read, registered read data,
+Accumulator pair   three-entry update queue, read, registered read data,
                    saturating add, registered write data; a write lands 3
-                   cycles after its read and at most 7 after the update
+                   cycles after its read and at most 8 after the update
 Drain              request to all banks of the old set, registered result beat
 Result chain       west buffer of two beats, arbiter register, east register
                    with a skid; latency 3
@@ -423,10 +429,13 @@
 
 Pending swap
    At most one swap is pending. A boundary that arrives while a swap is
-   already pending replaces it and carries the newer parity and configuration.
-   The integration between the two boundaries then sends no results at all,
-   since every owned burst in it was dropped. Boundaries are ignored while
-   ``CTRL.enable`` is 0, so a disabled copy sends no results.
+   already pending merges with it, and the drained integration keeps the
+   parity of the first boundary. The swap copies the shadows if
+   ``CTRL.commit`` is set when it takes place. The integration between the two
+   boundaries sends no results at all, since every owned burst in it was
+   dropped. Boundaries are ignored while ``CTRL.enable`` is 0, so a disabled
+   copy starts no drain, but a drain or a pending swap under way when
+   ``enable`` is cleared still completes.
 
 Configuration
    Software writes the channel table and the zoom select into shadow registers
@@ -440,11 +449,13 @@
 
 Soft clear
    Writing ``CTRL.soft_clear`` resets ingest, the scheduler, the FFT, the drain
-   and the burst queue of this copy, clears both sets of every bank
-   (256 cycles), and copies the shadow configuration. The stream pipeline, the
-   integration parity and the result chain keep running, and upstream beats
-   keep passing. Own results that have not yet entered the chain are lost.
-   Boundaries during the clear are not queued. The new integration starts with
+   and the burst queue of this copy, clears both sets of every bank, and
+   copies the shadow configuration. Ingest's stream stage flags
+   (``middle_beat0``, ``middle_follows``) take only the core reset, so that a
+   beat 0 judged in the clear's first cycle is dropped and counted like the
+   rest. The stream pipeline, the integration parity and the result chain keep
+   running, and upstream beats keep passing. Own results that have not yet
+   entered the chain are lost. Boundaries during the clear are not queued. The new integration starts with
    the parity that the stream pipeline holds when the clear ends.
 
 Integration parity
@@ -461,8 +472,8 @@
 ===================== ================================================================
 ``core_rst_n`` low    Whole core domain in reset: stream and chain outputs invalid,
                       ``chain_in_ready`` low, registers at their reset values, banks
-                      cleared for 256 cycles after release. The APB bridge answers
-                      every access with PSLVERR.
+                      cleared after release as after a soft clear. The APB bridge
+                      answers every access with PSLVERR.
 ``apb_rst_n`` low     APB bridge in reset: ``apb_pready`` and ``apb_pslverr`` low, no
                       access taken. The core keeps running with its registers intact.
 ===================== ================================================================
