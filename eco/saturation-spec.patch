diff --git a/doc/interface.rst b/doc/interface.rst
index 4d1a4be..8f84412 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -146,6 +146,37 @@ drained.
 At each swap, if ``CTRL.commit`` is set, the shadow channel table and zoom
 select are copied into the active ones and ``commit`` is cleared.
 
+Saturation flags
+~~~~~~~~~~~~~~~~
+
+Each of the two accumulator sets has a saturation flag. It is set by any clip
+of an update to that set:
+
+- a product, coarse or zoom, clipped to 32 bits after its exponent shift;
+- a lane's coarse sum clipped at one of its 15 additions within a burst;
+- a bank word clipped when a coarse sum or a zoom product is added to it.
+
+The clamps of the input scaler and of the FFT's output are part of the sample
+format and set no flag.
+
+A set's flag is cleared at the swap that makes the set active, so it covers
+one integration, the late updates of bursts accepted before the next boundary
+included. ``STATUS.saturated`` shows the flag of the other set, the one that
+is draining or was drained last. It is 0 from reset until a drained set has
+clipped.
+
+A clip reaches its set's flag 3 cycles after the clipped word is written to
+the bank, and the drain reads no word before its last update is written. The
+drained set's flag is therefore final by the cycle in which
+``STATUS.drain_busy`` falls: a read of ``STATUS`` that returns
+``drain_busy`` = 0 after a drain also returns that drain's final
+``saturated``. From then on the bit changes only at the next swap, at a soft
+clear or at a core reset.
+
+A core reset or a soft clear clears both flags. No clip is recorded from the
+cycle in which a soft clear starts until ``STATUS.clearing`` falls, and the
+clear drops the updates that are still in the banks' pipeline.
+
 Registers
 ---------
 
@@ -157,7 +188,7 @@ do not exist. Reserved bits read as 0.
 ============= ============ ====== =========================================
 Address       Name         Access Reset
 ============= ============ ====== =========================================
-0x000         ``ID``       RO     0x4658_4301
+0x000         ``ID``       RO     0x4658_4302
 0x004         ``CTRL``     RW     0
 0x008         ``STATUS``   RO/W1C 0 (bit 0 is 1 while the reset clear runs)
 0x00C         ``DROPS``    RO/WC  0
@@ -192,6 +223,9 @@ Bit   Name                 Meaning
                            had finished; write 1 to clear
 2     ``swap_pending``     a swap waits for the drain
 3     ``drain_busy``       a drain is running
+4     ``saturated``        the saturation flag of the set that is draining,
+                           or that was drained last (section Saturation
+                           flags); read only
 ===== ==================== ==================================================
 
 ``DROPS``: ``[15:0]`` count of dropped or aborted owned bursts, saturating at
@@ -281,6 +315,12 @@ clear in one cycle                next swap copies again.
 cycle
 ``STATUS.early_boundary`` W1C and The new boundary wins: the bit stays 1.
 a new early boundary in one cycle
+Saturation flag: clip and soft    The clear wins: both flags end at 0.
+clear or core reset in one cycle
+Saturation flag: swap and a clip  Both take effect: the flag of the set that
+in one cycle                      becomes active is cleared, and the clip sets
+                                  the flag of its own set, which is never the
+                                  one that becomes active.
 Soft clear while clearing         The clear starts again for 256 cycles.
 Boundary and soft clear in one    The soft clear wins; the boundary is not
 cycle                             acted on (the parity still toggles).
@@ -311,6 +351,20 @@ Integration notes
   of hold margin, less the clock difference between the two copies, and the
   new bit a half cycle later. The 30 ps that the row's clock allows between
   neighbours leaves both checks far from their limits in either direction.
+- The chains of release 1.1 hold these flops, each chain in the order of the
+  chain record that the flow writes (``scan_chains.txt``):
+
+  ===== ========= ======== ======================================
+  Chain Clock     Flops    Change from release 1.0
+  ===== ========= ======== ======================================
+  0     core_clk  1,555    17 saturation flag registers added
+  1     core_clk  1,551    13 added
+  2     core_clk  1,550    12 added
+  3     core_clk  1,539    1 added
+  4-6   core_clk  1,538    none
+  7     core_clk  1,539    none
+  8     apb_clk   53       none
+  ===== ========= ======== ======================================
 
 Verification figures
 --------------------
diff --git a/doc/plan.rst b/doc/plan.rst
index 49c4f6d..f88492a 100644
--- a/doc/plan.rst
+++ b/doc/plan.rst
@@ -635,3 +635,54 @@ or failing test that needs it. The one change since the RTL of the first
 routed layout (commit 6794609) gates the block's simulation-only invariant
 checks with the raw reset, because the pair's gate-level simulation from a
 random start failed them; the synthesized logic is the same.
+
+Release 1.1: saturation flags
+-----------------------------
+
+Every saturation in the copy clips silently, so the chip's software cannot
+tell an integration whose sums clipped from one whose sums did not. Release
+1.1 adds a saturation flag for each accumulator set and shows the drained
+set's flag in ``STATUS.saturated`` (*Markethill-FXC interface*, section
+Saturation flags), and ``ID`` becomes 0x4658_4302. The sources are the
+saturation points of section Numbers: the product after its shift (coarse
+and zoom, the coarse product's own clip included), each lane addition of a
+coarse sum, and the bank addition of a coarse sum or a zoom product.
+
+One flag for both sets would not do. Late updates of integration N reach the
+old set for about 300 cycles after the swap while integration N+1 fills the
+new one, so a clip in the boundary burst of N+1 would be read as a clip of N
+when N's drain ends, and cleared before N+1 drained.
+
+Each flag is registered next to its adder and travels with its update:
+
+================= =============================== ===========================
+Stage             Register                        Holds
+================= =============================== ===========================
+Lane, stage 4     ``aligned_clip``                the product clipped
+Lane, stage 5     ``coarse_clip``, ``out_clip``   a clip of the sum so far;
+                                                  the latest addition's clip
+                                                  stays in the sum's own
+                                                  overflow flag
+Bank queue        ``entry_clip``                  the update's clip, beside
+                                                  its data
+Bank pipeline     ``capture_clip``,               the update's clip; the
+                  ``merge_clip``, ``write_clip``  write stage adds the bank
+                                                  addition's clip
+Bank              ``saturated_event``             a clipped write, one bit
+                                                  for each set
+Top               ``saturated_any``               the three banks' events
+Registers         ``saturated``                   one flag for each set
+================= =============================== ===========================
+
+A clip reaches its set's flag 3 cycles after the cycle in which the clipped
+word is written. No new path crosses the copy in one cycle: the lane's clip
+goes to the bank queue beside the lane's data, and the events of the
+northern banks reach the register file in the north-west corner through
+``saturated_any``. The drain reads a word at the earliest one cycle after
+its last write and ends at least two cycles after that read, so the drained
+set's flag is final when ``STATUS.drain_busy`` falls. An assertion in the
+RTL checks that no event reaches a drained set after its drain has ended.
+
+The change is made as an ECO on the routed block of release 1.0, which stays
+as it is. The 43 new registers are scan flops, each stitched into the chain
+of the nearest existing register, ahead of it.
