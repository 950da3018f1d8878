Markethill-FXC interface
========================

This is what a copy of ``fxc`` shows at its ports and registers. It is written
to verify from: every rule that a testbench checks is stated here once. The
function and the numbers are in *Markethill-FXC plan*.

Ports
-----

===================== ===== ====== ============ ====================================================
Port                  Dir   Width  Edge, layer  Description
===================== ===== ====== ============ ====================================================
``core_clk``          in    1      south, M5    core clock, 1.0 GHz (SW corner)
``core_rst_n``        in    1      north, M5    core reset, active low, asynchronous assertion
``apb_clk``           in    1      north, M5    APB clock, 100 MHz, asynchronous to core_clk
``apb_rst_n``         in    1      north, M5    APB reset, active low, asynchronous assertion
``stream_in_valid``   in    1      west, M4     beat valid
``stream_in_head``    in    16     west, M4     header
``stream_in_data``    in    128    west, M4     eight station samples
``stream_out_valid``  out   1      east, M4     forwarded beat valid
``stream_out_head``   out   16     east, M4     forwarded header
``stream_out_data``   out   128    east, M4     forwarded samples
``chain_in_valid``    in    1      west, M6     upstream result valid
``chain_in_tag``      in    16     west, M6     upstream result tag
``chain_in_data``     in    64     west, M6     upstream result data
``chain_in_ready``    out   1      west, M6     upstream result accepted (registered)
``chain_out_valid``   out   1      east, M6     result valid
``chain_out_tag``     out   16     east, M6     result tag
``chain_out_data``    out   64     east, M6     result data
``chain_out_ready``   in    1      east, M6     downstream ready
``apb_psel``          in    1      north, M5    APB3 select
``apb_penable``       in    1      north, M5    APB3 enable
``apb_pwrite``        in    1      north, M5    APB3 write
``apb_paddr``         in    12     north, M5    byte address
``apb_pwdata``        in    32     north, M5    write data
``apb_prdata``        out   32     north, M5    read data
``apb_pready``        out   1      north, M5    transfer done
``apb_pslverr``       out   1      north, M5    transfer error
``scan_en``           in    1      north, M5    scan shift enable
``scan_mode``         in    1      north, M5    test mode: clock gates open, reset bypass
``scan_in``           in    9      north, M5    chain inputs, 0-7 core_clk, 8 apb_clk
``scan_out``          out   9      north, M5    chain outputs, through a lockup latch each
===================== ===== ====== ============ ====================================================

West and east ports of the stream and the chain sit at identical offsets, so
that ``stream_out_*`` of one copy meets ``stream_in_*`` of its east neighbour,
and ``chain_out_*`` meets ``chain_in_*``.

Stream
------

The stream has no flow control. A beat is taken in every cycle in which
``stream_in_valid`` is high, and comes out on ``stream_out_*`` exactly 3 cycles
later, unchanged. ``stream_out_valid`` is low in every cycle that had no input
beat 3 cycles before, and ``stream_out_head`` and ``stream_out_data`` are then
don't-care.

================= ============================================================
Header bits       Meaning
================= ============================================================
``[7:0]``         coarse channel number
``[11:8]``        beat index, 0 to 15
``[12]``          integration boundary, set on all beats of the first burst
                  of a new integration
``[15:13]``       reserved, forwarded unchanged
================= ============================================================

A burst is well formed when its beats 0 to 15 arrive on 16 consecutive cycles
with the same channel number and the boundary bit of beat 0. Bursts may be
separated by any number of idle cycles. Ingest judges every burst at beat 0:

- The boundary bit is read on every beat 0, owned or not, and starts a new
  integration there (see Integrations).
- A burst is owned when ``CTRL.enable`` is 1 and a valid active table entry
  holds its channel number. With several such entries the lowest index wins.
- An owned burst is taken if the banks are not being cleared, no swap is
  pending, a raw buffer is free, and, for the zoomed entry, the FFT's input
  and a spectra set are free. Otherwise it is dropped and ``DROPS`` counts it.
- A taken burst is aborted, and counted in ``DROPS``, if any of its beats 1 to
  15 is missing, has another channel number or the wrong beat index. A beat 0
  that arrives inside another burst aborts that burst and is judged as a new
  beat 0. A beat whose index is not 0 outside a burst is ignored.

Dropped and aborted bursts leave no trace in the sums. An abort and a refused
beat 0 in one cycle count 2. The beat 0 that aborts a burst may take that
burst's raw buffer, but a zoomed beat 0 that aborts a zoomed burst still being
captured is dropped, since the FFT's input is still busy in that cycle.

Result chain
------------

A beat moves on ``chain_in`` in every cycle in which ``chain_in_valid`` and
``chain_in_ready`` are both high, and on ``chain_out`` in every cycle in which
``chain_out_valid`` and ``chain_out_ready`` are both high. ``chain_out_valid``
never falls, and tag and data never change, while a beat waits for
``chain_out_ready``. The copy sustains one beat a cycle in both directions.
``chain_in_ready`` is registered: the copy takes every beat offered in a cycle
with ``chain_in_ready`` high, and holds it low in every cycle that starts
with two beats in its west buffer. A copy whose ``chain_out_ready`` stays low
holds at most five beats.

Upstream beats pass unchanged and in order. Through an idle copy with
``chain_out_ready`` high they take 3 cycles. When upstream beats and own
results are both waiting, the side that was served last waits: every grant
passes the priority to the other side, and after reset upstream comes first.

Own results carry this tag:

============ ==========================================================
Tag bits     Meaning
============ ==========================================================
``[15]``     kind: 0 coarse, 1 zoom
``[14]``     integration parity of the drained integration
``[13:12]``  ``INSTANCE`` register
``[11:6]``   baseline, 0 to 35
``[5:0]``    entry index 0 to 23 (coarse) or bin 0 to 15 (zoom)
============ ==========================================================

Data is ``{re[31:0], im[31:0]}``: the real sum in ``[63:32]`` and the
imaginary sum in ``[31:0]``, both 32-bit two's complement.

Each drain sends 1,440 beats in the order given in *Markethill-FXC plan*,
section Swap and drain: coarse entries in index order without the zoomed
entry, then the zoomed entry, then bins 0 to 15, each in baseline order. With
no entry zoomed (zoom disabled, an entry of 24 or above, or an entry that is
not valid) the order is entries 0 to 23, then bins 0 to 15 with zero sums.

Integrations
------------

The integration parity counts boundaries. It starts at 0 after core reset and
toggles on beat 0 of every burst whose boundary bit is set, in every copy, so
that all copies of a row agree. Results of an integration carry its parity.

At a boundary (beat 0 with the boundary bit, ``CTRL.enable`` = 1, banks not
being cleared) the copy swaps at once if its previous drain has finished. If
not, ``STATUS.early_boundary`` is set and the swap is pending until that
drain finishes. While a swap is pending every owned burst is dropped and
counted, the boundary burst itself included. A further boundary while a swap is pending merges with it: the
integration between the two boundaries sends no results. The drained
integration keeps its own parity, the one the stream held before the first of
the merged boundaries. With ``CTRL.enable`` = 0, boundaries are ignored and nothing is
drained.

At each swap, if ``CTRL.commit`` is set, the shadow channel table and zoom
select are copied into the active ones and ``commit`` is cleared.

Registers
---------

APB3 slave with 12-bit byte addresses and 32-bit registers. Unlisted addresses,
and addresses whose two low bits are not zero, read as 0 and ignore writes,
without an error. ``apb_pstrb`` and ``apb_pprot``
do not exist. Reserved bits read as 0.

============= ============ ====== =========================================
Address       Name         Access Reset
============= ============ ====== =========================================
0x000         ``ID``       RO     0x4658_4301
0x004         ``CTRL``     RW     0
0x008         ``STATUS``   RO/W1C 0 (bit 0 is 1 while the reset clear runs)
0x00C         ``DROPS``    RO/WC  0
0x010         ``INSTANCE`` RW     0
0x014         ``ZOOM``     RW     0 (shadow)
0x100-0x15C   ``TABLE[c]`` RW     0 (shadow), entry ``c`` at 0x100 + 4c
============= ============ ====== =========================================

``CTRL``

===== ================ ======================================================
Bit   Name             Meaning
===== ================ ======================================================
0     ``enable``       take owned bursts and act on boundaries
1     ``soft_clear``   write 1 to start a soft clear; reads 0
2     ``commit``       write 1 to copy the shadows at the next swap; reads 1
                       until then; writing 0 has no effect
===== ================ ======================================================

A soft clear starts one core_clk cycle after its write lands, and
``STATUS.clearing`` is then 1 for 257 cycles. A write that sets both
``soft_clear`` and ``commit`` leaves ``commit`` at 0, since the clear copies
the shadows itself.

``STATUS``

===== ==================== ==================================================
Bit   Name                 Meaning
===== ==================== ==================================================
0     ``clearing``         banks being cleared after reset or soft clear
1     ``early_boundary``   sticky: a boundary came before the previous drain
                           had finished; write 1 to clear
2     ``swap_pending``     a swap waits for the drain
3     ``drain_busy``       a drain is running
===== ==================== ==================================================

``DROPS``: ``[15:0]`` count of dropped or aborted owned bursts, saturating at
65,535. Any write clears it.

``INSTANCE``: ``[1:0]``, the copy's number in the row, sent in every tag.

``ZOOM`` (shadow): ``[4:0]`` zoomed entry, ``[8]`` zoom enable. An entry of 24
or above, or an entry that is not valid, zooms nothing.

``TABLE[c]`` (shadow): ``[7:0]`` channel number, ``[12:8]`` exponent offset
(two's complement, -16 to 15), ``[16]`` valid.

Reads of ``ZOOM`` and ``TABLE`` return the shadows. The active copies are
loaded at a swap with ``commit`` set, and by a soft clear.

Transfers
~~~~~~~~~

A transfer follows APB3: a setup cycle with ``apb_psel`` high and
``apb_penable`` low, then access cycles with both high until ``apb_pready``
is high. The request crosses into core_clk and the answer crosses back, so
``apb_pready`` rises in the fourth apb_clk cycle of the access phase at the
latest while core_clk runs at 1.0 GHz. ``apb_prdata`` is valid, and
``apb_pslverr`` counts, only in the cycle with ``apb_pready`` high. A write
takes effect in core_clk before ``apb_pready`` rises.

Resets
------

``core_rst_n`` and ``apb_rst_n`` assert at once and release through a two-flop
synchronizer of their own domain. If ``core_rst_n`` rises in core_clk cycle
``n``, the core works from cycle ``n + 2``: a beat at ``stream_in`` in cycle
``n + 2`` is forwarded, and ``chain_in_ready`` is high from cycle ``n + 3``.
The same count holds for ``apb_rst_n`` in apb_clk cycles: a transfer whose
setup cycle is cycle ``n + 2`` is served. The bridge also watches
``core_rst_n`` in apb_clk: if it rises in apb_clk cycle ``m``, a transfer whose
setup cycle is ``m + 2`` or later is served, and an earlier one ends with
PSLVERR.

================================ =============================================
While                            Outcome at the ports
================================ =============================================
``core_rst_n`` low               ``stream_out_valid`` and ``chain_out_valid``
                                 low, ``chain_in_ready`` low; beats at
                                 ``stream_in`` and ``chain_in`` are lost; every
                                 APB transfer ends in its first access cycle
                                 with ``apb_pready`` and ``apb_pslverr`` high
The 256 cycles after core reset  stream and chain pass through; owned bursts
                                 are dropped (the table is empty after reset,
                                 so none is owned until software writes it)
``apb_rst_n`` low                ``apb_pready`` and ``apb_pslverr`` low, no
                                 transfer is taken; the core runs on with its
                                 registers intact
================================ =============================================

``core_rst_n`` must stay low for at least 4 apb_clk cycles. A core reset in
the middle of a transfer ends it with PSLVERR, and a write in it may or may not
have taken effect. An APB reset in the middle of a transfer leaves the core's
registers as the write left them, or as they were.

Where requests meet
-------------------

================================= ===========================================
Resource and requests             Outcome
================================= ===========================================
Staging write port: ingest and    Ingest wins. The FFT's write waits in its
FFT in one cycle                  output buffer and goes in a later cycle.
Staging read port                 Only the scheduler reads. A raw buffer or a
                                  spectra set is never read while it is being
                                  written, since a burst starts only when its
                                  beats and spectra are complete.
Bank: burst update and drain      The update wins; the drain reads and clears
                                  in the cycles left over. They never touch the
                                  same word, since the drain waits for a word
                                  until no pending burst can update it.
Bank: clear and anything          Nothing else runs during a clear: bursts are
                                  dropped and the drain is stopped.
Chain arbiter: upstream beat and  Round-robin, one beat a cycle; upstream
own result in one cycle           first after reset.
Shadow write and swap copy in     The copy takes the shadow as it was before
one cycle                         the write; the write lands in the shadow.
``CTRL.commit`` write and swap    The write wins: ``commit`` stays 1, and the
clear in one cycle                next swap copies again.
``DROPS`` write and a drop in one The write wins and that drop is not counted.
cycle
``STATUS.early_boundary`` W1C and The new boundary wins: the bit stays 1.
a new early boundary in one cycle
Soft clear while clearing         The clear starts again for 256 cycles.
Boundary and soft clear in one    The soft clear wins; the boundary is not
cycle                             acted on (the parity still toggles).
Boundary and drain end in one     The swap takes place in that cycle.
cycle
Core reset and traffic            Everything inside the copy is lost,
                                  including beats in the stream and chain
                                  registers.
Core reset and APB transfer       PSLVERR, as above.
APB reset and core traffic        Core traffic is untouched.
================================= ===========================================

Integration notes
-----------------

- ``core_rst_n`` resets the pass-through too, so it must be one net for the
  whole row. A single copy is cleared with ``CTRL.soft_clear``, which keeps
  the stream and the chain running.
- An integration must last at least 6,000 cycles for the row to drain between
  boundaries.
- The channel tables of the copies of a row should not overlap. If they do,
  every copy whose table holds the channel takes its bursts.
- ``scan_out`` is tied low in the RTL. The flow stitches the chains and ends
  each one on a lockup latch (DLLx1, open while its clock is low), so
  ``scan_out`` changes after the falling edge of the chain's clock at the
  copy's own registers, half a cycle after the last flop. The next copy in a
  row therefore takes the old bit at its rising edge with about half a cycle
  of hold margin, less the clock difference between the two copies, and the
  new bit a half cycle later. The 30 ps that the row's clock allows between
  neighbours leaves both checks far from their limits in either direction.

Verification figures
--------------------

The testbench prints these lines, which the sign-off goals read:

================================ ==============================================
Line                             Meaning
================================ ==============================================
``FIGURE burst_cycles``          shortest owned-burst interval, over 400
                                 consecutive coarse bursts, at which no burst
                                 is dropped
``FIGURE zoom_burst_cycles``     the same for 400 consecutive zoomed bursts
``FIGURE drain_cycles``          from the boundary burst's first beat at
                                 ``stream_in`` to the last of all 5,760 beats
                                 (1,440 own and 4,320 upstream offered from the
                                 boundary on) at ``chain_out``; every beat must
                                 arrive
``FIGURE stream_latency_cycles`` in every run: cycles from ``stream_in`` to
                                 ``stream_out``, the largest seen
================================ ==============================================

Each run also checks that ``stream_out`` equals ``stream_in`` delayed by 3
cycles in every cycle outside reset.
