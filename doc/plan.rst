Markethill-FXC plan
===================

Markethill-FXC is the cross-multiply and zoom macro of an eight-station
correlator ASIC. The chip places sixteen copies in four rows of four, abutted
east to west. Each row carries one sample stream and one result chain through
every copy. The macro (level ``fxc``) is hardened on ASAP7 at 1.0 GHz, and
a two-copy abutted top (level ``fxc_pair``) is closed on the macro's own Liberty views.

Ports, registers and the outcome wherever requests meet on one resource are in
the interface specification (*Markethill-FXC interface*). The sample format and
the exponent scaling follow the VLBA correlator memo "VLBA Correlator Hardware
Topics", section IV (Hardware).

Function
--------

Each copy watches the row's sample stream and takes the bursts of the up to 24
coarse channels that its channel table lists. For every owned burst it forms
all 36 baseline products of the eight stations (28 cross, 8 auto) and adds
them into the active accumulator set. For the one zoomed channel it also
transforms each station's burst with a 16-point FFT and accumulates the 36
baseline products of every one of the 16 bins. At an integration boundary the
sets swap and the idle set is sent out as 1,440 result beats on the result
chain, which the four copies of a row share.

Stream
~~~~~~

A burst is 16 beats of one coarse channel on consecutive cycles. Each beat is
one time sample of all eight stations. Station ``s`` sits in
``data[16s+15:16s]`` as ``{exp[3:0], re[5:0], im[5:0]}``: two 6-bit two's
complement mantissas that share an unsigned 4-bit exponent, so a component is
worth ``m * 2^exp``. The 16-bit header holds the channel number in ``[7:0]``,
the beat index in ``[11:8]`` and the integration boundary in ``[12]``. Bits
``[15:13]`` are reserved and forwarded. The boundary bit is set on the beats
of the first burst of a new integration.

Every beat is forwarded unchanged with a latency of exactly 3 cycles, whether
the copy owns it or not, and whether or not the copy's own logic is in a soft
clear.

Numbers
~~~~~~~

All arithmetic is exact integer arithmetic on the values above. The NumPy
model (``model/fxc_model.py``) is the reference, and the RTL matches it bit for
bit.

Input scaler
   Each table entry holds a 5-bit two's complement exponent offset ``d``
   (-16 to 15). For every station of an owned beat, ``e' = exp - d``.

   - ``0 <= e' <= 15``: the exponent becomes ``e'`` and the mantissas pass.
   - ``e' > 15``: the exponent becomes 15 and each mantissa is shifted left by
     ``e' - 15``. A component that leaves -32 to 31 saturates to -32 or 31 on
     its own, and zero stays zero.
   - ``e' < 0``: the exponent becomes 0 and each mantissa is shifted right by
     ``-e'``, truncating toward zero, so that small values carry no DC bias.

   Worked cases (also in ``tests/cases/scaler``):

   ====== ===== ============ ============
   offset exp   in (re, im)  out (exp, re, im)
   ====== ===== ============ ============
   -1     15    (1, 0)       (15, 2, 0)
   -1     15    (-1, 0)      (15, -2, 0)
   -16    15    (1, -1)      (15, 31, -32)
   -16    15    (0, 3)       (15, 0, 31)
   2      1     (-1, 1)      (0, 0, 0)
   2      1     (-7, 7)      (0, -3, 3)
   15     0     (31, -32)    (0, 0, 0)
   ====== ===== ============ ============

Baselines
   Baseline ``b`` (0 to 35) numbers the station pairs ``(i, j)`` with
   ``i <= j`` in row order: ``(0,0), (0,1) ... (0,7), (1,1), (1,2) ... (7,7)``.
   So baseline 0 is the auto product of station 0, baseline 8 that of
   station 1, and baseline 35 that of station 7.

Products
   A baseline product is ``a * conj(b)`` with ``a`` from station ``i`` and
   ``b`` from station ``j``::

      re = (ar*br + ai*bi) << (ea + eb)
      im = (ai*br - ar*bi) << (ea + eb)

   Each component is saturated to 32-bit two's complement
   (-2^31 to 2^31-1) after the shift, and again at every later addition.

Coarse sums
   A lane adds the 16 products of one burst, starting from zero and
   saturating at every addition. The bank then adds the lane's sum to its word,
   saturating again.

Zoom sums
   Each zoom product (one bin, one baseline) is saturated after its shift and
   added to its bank word, saturating.

Zoom FFT
   The FFT takes the 16 scaled samples of one station, ``x[n] = m * 2^e``
   (exact, at most 21 bits), and forms ``X[k] = sum x[n] W^(nk)`` with
   ``W = exp(-2 pi j / 16)`` as a radix-4 transform with ``n = 4 n1 + n2`` and
   ``k = k1 + 4 k2``:

   1. Stage 1, four 4-point transforms:
      ``Y[n2][k1] = sum_n1 x[4 n1 + n2] (-j)^(n1 k1)``, exact.
   2. Twiddle: ``Z[n2][k1] = rhe(Y[n2][k1] * T[n2 k1] / 256)`` per component,
      where ``rhe`` divides and rounds half to even, and ``T[m]`` is the 10-bit
      twiddle in the table below.
   3. Stage 2, four 4-point transforms:
      ``X[k1 + 4 k2] = sum_n2 Z[n2][k1] (-j)^(n2 k2)``, exact.
   4. Output: each bin is scaled by 1/4 and renormalized to the sample format.
      The exponent ``e`` is the smallest of 0 to 15 for which both
      ``rhe(Xr / 2^(e+2))`` and ``rhe(Xi / 2^(e+2))`` lie in -32 to 31, and the
      mantissas are those values. If no exponent fits, ``e = 15`` and each
      mantissa is ``rhe(X / 2^17)`` clamped to -32 to 31.

   ``T[m] = rhe(256 cos(2 pi m / 16)) - j rhe(256 sin(2 pi m / 16))``. Only
   seven values occur:

   ===== ======== ========
   m     real     imag
   ===== ======== ========
   0     256      0
   1     237      -98
   2     181      -181
   3     98       -237
   4     0        -256
   6     -181     -181
   9     -237     98
   ===== ======== ========

   Word sizes: ``Y`` needs 23 bits, ``Z`` 24 and ``X`` 26, so no stage can
   overflow. The twiddle products need 23 x 10 bit multipliers.

FFT output scale
   A 16-point transform grows a tone by 16, or 4 bits. The fixed output scale
   of 1/4 keeps 2 of them, so a full-scale tone at input exponent ``e`` comes
   out at exponent ``e + 2``. Tones at input exponents 14 and 15 therefore
   saturate at exponent 15: their bin mantissas clamp, and their zoom sums are
   low by the clamped factor. Noise-like data grows by only 2 bits (a factor
   of 4 in power, or 1 in scale), so normal zoom data keeps its exponent. The
   scaler's offset is chosen by software so that zoomed channels sit at
   exponent 13 or below. The tests run a tone at exponents 0, 12 and 15.

Accumulator words
   Each 128-bit bank word holds the two complex sums of one lane pair:
   ``[127:96]`` re and ``[95:64]`` im of the even lane, ``[63:32]`` re and
   ``[31:0]`` im of the odd lane.

Units
-----

The copy is a pipeline of the units below. ``LANES`` is the sizing parameter
(6 to 8, set from the first synthesis). ``PASSES = ceil(36 / LANES)`` and
``PAIRS = ceil(LANES / 2)``. At 6 lanes there are 6 passes and 3 lane pairs.

=================== ====================== ===========================================================
Unit                Module                 Contents
=================== ====================== ===========================================================
Stream pipeline     ``fxc_stream_pipe``    145-bit west, middle and east registers, integration parity
Ingest              ``fxc_ingest``         table match, beat check, raw buffer allocation, drop counter
Input scaler        ``fxc_scaler``         8 stations, one pipeline stage
Staging             ``fxc_staging``        2 x ``fxc_sram_2p_64x64``, stations 0-3 and 4-7, write arbiter
Zoom FFT            ``fxc_fft``            input capture, one radix-4 butterfly, twiddle ROM, renormalizer
Scheduler           ``fxc_sched``          burst queue, pass sequencer, staging read port, swap
Operand broadcast   ``fxc_operand``        one 128-bit operand register for each lane pair
MAC lane            ``fxc_lane``           station select, conjugate multiply, exponent shift, coarse sum
Accumulator pair    ``fxc_accum``          ping-pong pair of ``fxc_sram_1p_256x128``, RMW pipeline, clear
Drain               ``fxc_drain``          idle-set read, result formatting
Result chain        ``fxc_chain_pipe``     west skid, round-robin arbiter, east skid
Registers           ``fxc_regs``           shadow and active configuration, control and status
APB bridge          ``fxc_apb_bridge``     APB3 slave in apb_clk, request/acknowledge crossing
Wrappers            ``fxc_clock_gate``     ICGx1 with test enable
                    ``fxc_sync``           2-flop synchronizer
                    ``fxc_reset_sync``     reset synchronizer with scan bypass
=================== ====================== ===========================================================

Data flow
~~~~~~~~~

1. The stream pipeline registers every beat three times and forwards it. The
   valid flops are never clock-gated and take the synchronous reset. Header and
   data flops are gated on the incoming valid and have no reset. The
   integration parity flop sits here too: it toggles on beat 0 of every
   burst whose boundary bit is set and is reset only by ``core_rst_n``.
2. Ingest reads beat 0 of every burst at the west register, owned or not.
   A set boundary bit starts a new integration in stream order: bursts before
   it belong to the old accumulator set, the boundary burst and those after it
   to the new one. So every copy of a row swaps at the same place in the
   stream, even a copy that owns none of the boundary bursts. An owned burst
   latches its entry index, offset, zoom flag and set at beat 0, takes a free
   raw buffer and goes through the scaler into staging.
3. The scaler applies the entry's offset in one cycle.
4. For the zoomed entry the FFT captures the 16 scaled beats as they are
   written into staging, so that it needs no staging read. It transforms the
   eight stations one after the other and writes the spectra into a free
   spectra set with masked writes.
5. The scheduler takes queued bursts in order. A coarse burst takes six passes
   of 16 cycles. In pass ``p`` lane ``l`` works on baseline ``p * LANES + l``
   (lanes past baseline 35 are idle). The lane integrates the 16 products in
   its own flops and then updates its bank word once by read-modify-write.
6. A zoomed burst runs its six coarse passes interleaved with six zoom passes
   over the 16 bins, one zoom product every second cycle. Each zoom product
   updates its own bank word.
7. At the swap the drain starts on the old set. It reads each word once no
   burst of the old integration can still update it, clears the word after
   reading it, and sends one result beat for each baseline and channel (or
   bin) onto the result chain.
8. After core reset, and after a soft clear, both sets of every bank are
   cleared in parallel (256 cycles). Owned bursts that arrive meanwhile are
   dropped and counted.

Pipelines
~~~~~~~~~

================== ===========================================================
Unit               Stages
================== ===========================================================
Stream pipeline    west, middle and east registers; latency 3
Ingest             beat 0 judged in the west register; scaler register; staging
                   write, 3 cycles after the beat was at ``stream_in``
Input scaler       one register; every shift is formed from the sample, the
                   offset only selects
Staging            read data one cycle after the read; the operand registers
                   load it at the next edge
Zoom FFT           capture of 16 beats; butterfly input select, first and second
                   half of the 4-point transform, row write into the Z store;
                   twiddles applied in place by one multiplier pair (carry-save,
                   then the rounding add); renormalize in two stages (exponent,
                   then mantissas); a write buffer of 16 entries a SRAM
MAC lane           1 station select, 2 partial products, 3 conjugate sum and
                   one-hot shift decode, 4 exponent alignment, 5 integration
                   with saturation; latency 5
Accumulator pair   two-entry update queue, read, registered read data,
                   saturating add, registered write data; a write lands 3
                   cycles after its read and at most 7 after the update
Drain              request to all banks of the old set, registered result beat
Result chain       west buffer of two beats, arbiter register, east register
                   with a skid; latency 3
APB bridge         request through two core_clk flops, answer through two
                   apb_clk flops; ``apb_pready`` by the fourth access cycle
================== ===========================================================

Bank addresses
~~~~~~~~~~~~~~

The coarse sum of entry ``c``, pass ``p`` lies at ``c * PASSES + p``. The zoom
sum of bin ``k``, pass ``p`` lies at ``24 * PASSES + k * PASSES + p``. At 6
lanes that is words 0 to 143 for coarse sums and 144 to 239 for zoom sums, 240
of 256 words.

Staging map
~~~~~~~~~~~

Each staging SRAM holds four stations of a beat in one 64-bit word, station
``s mod 4`` at bits ``[16(s mod 4)+15 : 16(s mod 4)]``.

======= ==============================
Words   Contents
======= ==============================
0-15    raw buffer A, word = beat
16-31   raw buffer B, word = beat
32-47   spectra set 0, word = bin
48-63   spectra set 1, word = bin
======= ==============================

Ingest writes whole words of a raw buffer. The FFT writes one station of one
bin at a time with a 16-bit mask.

Schedule
--------

Times count core_clk cycles. Cycle 0 is the cycle in which beat 0 of the
burst is at ``stream_in``.

Ingest and scaler
~~~~~~~~~~~~~~~~~

===== =========================================================
Cycle Event
===== =========================================================
0     beat 0 at ``stream_in``
1     beat 0 in the west register: match, boundary, buffer check
2     beat 0 in the scaler register, offset applied
3     beat 0 written into the raw buffer (and the FFT capture)
18    beat 15 written; the burst is queued
===== =========================================================

Coarse burst
~~~~~~~~~~~~

A coarse burst occupies the lanes for 96 cycles. The scheduler issues one
staging read a cycle, pass by pass and beat by beat. Pass ``p`` reads beats 0
to 15 in cycles ``16p`` to ``16p + 15`` (relative to the start of the burst).
Each read word reaches the three operand registers one cycle later, and the
lanes take 4 cycles from operand to product. The lane sums of pass ``p`` are
handed to the banks at the end of the pass and written 2 cycles later, so each
bank spends 2 of every 16 cycles on coarse updates. The next burst starts the
cycle after the last read of the previous one, so back-to-back coarse bursts
need 96 cycles each.

========= ============ ============= ==============
Unit      Busy cycles  Of budget 96  Spare
========= ============ ============= ==============
Lanes     96           96            0
Staging   96 reads     96            0
Bank      12           96            84
========= ============ ============= ==============

A burst arriving every 96 cycles starts 20 cycles after its beat 0 (two cycles
after its last beat is written) and holds its raw buffer for 96 cycles after
that, so one buffer is free again before the next burst but one arrives.

Zoomed burst
~~~~~~~~~~~~

The FFT works beside the lanes, so a zoomed burst holds the lanes for 204
cycles, not 96 + 16 + 192:

========== ===============================================================
Cycles     Event
========== ===============================================================
3-18       beats captured by the FFT as they are written
19-22      first station (0), stage-1 butterflies
23-26      empty block, while the first station's Z values settle
27-30      second station (4), stage 1
31-34      first station, stage 2; its spectra are written from here on
35-86      stage 1 of the next station alternates with stage 2 of the one
           before, four cycles each
87-90      empty block, then 91-94 the last station (7), stage 2
95-107     last spectra writes (4 bins a butterfly, 1 write a cycle a SRAM)
108        spectra set complete (``done``, 90 cycles after the last beat)
110        the burst may start its slots
========== ===============================================================

The FFT issues one butterfly a cycle in 16 blocks of four, with the two empty
blocks so that no stage-2 block waits on its own Z values. The twiddles are
applied in place in the Z store by one multiplier pair. Stations alternate
between the two staging SRAMs (0, 4, 1, 5, 2, 6, 3, 7), so each SRAM takes
one masked write a cycle on average. Ingest has priority on the write port;
an FFT write that meets an ingest write waits in a 16-entry buffer.

The zoomed burst then runs six slots of 34 cycles. In slot ``p`` the lanes
alternate: even cycles read raw beat ``n`` for coarse pass ``p``, odd cycles
read spectra bin ``k`` for zoom pass ``p``. Every zoom product needs a read and
a write of its bank word, so the 16 bins take 32 bank cycles, and the coarse
update of the slot takes the remaining 2:

========== ============ ====================== ========
Unit       Per slot     Per burst (6 slots)    Budget
========== ============ ====================== ========
Lanes      32 of 34     204                    304
Staging    32 reads     192                    304
Bank       34 of 34     204                    304
FFT        (beside)     90 after the last beat 304
========== ============ ====================== ========

The zoomed burst starts its slots at the later of cycle 110 and the end of the
burst ahead of it, and holds its raw buffer until its last slot, about cycle
314. A zoomed burst every 304 cycles therefore leaves 100 spare lane cycles.
In mixed traffic a zoomed burst takes the place of 304 cycles: the owned burst
after it must arrive at least 304 cycles after its beat 0. Two owned bursts
within those 304 cycles find both raw buffers taken, and the second is dropped
and counted.

Swap and drain
~~~~~~~~~~~~~~

The swap happens at beat 0 of a boundary burst, in the west register, as soon
as the previous drain has finished. From then on, new owned bursts go to the
new set, while bursts accepted before the boundary still finish in the old one,
since each burst carries its set. The drain starts at once on the old set and
sends its words in this order:

1. coarse sums of entries 0 to 23 in index order, leaving out the entry that
   was zoomed in the old integration;
2. coarse sums of the zoomed entry;
3. zoom sums of bins 0 to 15.

Within an entry or a bin, words go in pass order, and within a word the lanes
go in order, leaving out baselines past 35. So the results of an entry or bin
come in baseline order 0 to 35. That is 24 x 36 + 16 x 36 = 1,440 beats,
whatever the table holds. Entries that are not valid give zero sums.

The drain waits at a coarse word while a burst of that entry is still pending
in the old set, and at the zoom words while a zoomed burst is still pending
there. A burst is pending from beat 0 until its last bank write. Bank cycles
that a pending burst needs have priority; the drain reads and clears in the
cycles left over. For each address it reads all banks of the old set together
and writes the word back as zero in a later free cycle.

The result chain carries one beat a cycle. Own results and upstream beats
share it round-robin. The drain is limited by the chain, since three banks can
give six results every two cycles.

Drain budget
~~~~~~~~~~~~

The last copy of a row carries 4 x 1,440 = 5,760 beats, so the row needs
5,760 cycles plus the chain latency (3 cycles a copy, 12 in all) and any cycles
in which no copy has a result ready. A copy can have none ready only while its
old set's banks are busy with a zoomed burst's six slots, which take every bank
cycle for 204 cycles. Coarse words of other entries are ready from the swap,
and the zoomed burst's FFT phase leaves the banks free.

The worst case puts the zoomed bursts of all four copies last, back to back, in
cycles -64 to -1 before the boundary burst. Copy 0's slots run from cycle 46 to
250 and copy 3's from 94 to 298. Each copy sends results from cycle 0 until its
slots start, so the chain idles at most from cycle 94 to 250 (156 cycles), and
the row drains by about 5,760 + 156 + 12 = 5,928 cycles, 72 under the
6,000-cycle limit. The four-copy row bench measures 5,894 cycles in this
order and 5,918 in the worst of the 24 orders of the four zoomed bursts
(record "Row of four copies, worst-case drain").

An integration must therefore last at least 6,000 cycles. A boundary that
arrives before the previous drain has finished sets a sticky status bit, and
owned bursts are dropped and counted until the swap.

Boundaries, configuration and clears
-------------------------------------

Pending swap
   At most one swap is pending. A boundary that arrives while a swap is
   already pending replaces it and carries the newer parity and configuration.
   The integration between the two boundaries then sends no results at all,
   since every owned burst in it was dropped. Boundaries are ignored while
   ``CTRL.enable`` is 0, so a disabled copy sends no results.

Configuration
   Software writes the channel table and the zoom select into shadow registers
   and then sets ``CTRL.commit``. At the next swap, ingest copies the shadows
   into the active registers and clears ``commit``. Bursts from the swap on
   are matched against the new table, so
   one integration never mixes two tables or two zoomed channels. A soft clear
   also copies the shadows and clears ``commit``. Writes without ``commit``
   stay in the shadows. Each owned burst latches its entry, offset and zoom
   flag at beat 0, so no write can change a burst in flight.

Soft clear
   Writing ``CTRL.soft_clear`` resets ingest, the scheduler, the FFT, the drain
   and the burst queue of this copy, clears both sets of every bank
   (256 cycles), and copies the shadow configuration. The stream pipeline, the
   integration parity and the result chain keep running, and upstream beats
   keep passing. Own results that have not yet entered the chain are lost.
   Boundaries during the clear are not queued. The new integration starts with
   the parity that the stream pipeline holds when the clear ends.

Integration parity
   Results carry the parity of the integration they belong to. The parity is
   counted beside the stream pipeline and reset only by ``core_rst_n``, which
   is one net for the whole row, so every copy of a row tags the same
   integration alike, even after a soft clear of one copy.

Resets and domains
------------------

===================== ================================================================
Event                 Outcome
===================== ================================================================
``core_rst_n`` low    Whole core domain in reset: stream and chain outputs invalid,
                      ``chain_in_ready`` low, registers at their reset values, banks
                      cleared for 256 cycles after release. The APB bridge answers
                      every access with PSLVERR.
``apb_rst_n`` low     APB bridge in reset: ``apb_pready`` and ``apb_pslverr`` low, no
                      access taken. The core keeps running with its registers intact.
===================== ================================================================

Both resets assert asynchronously and are released through a synchronizer in
their own domain. Registers use the synchronized reset synchronously, since no
ASAP7 scan flop has an asynchronous reset. Datapath registers have no reset.
``core_rst_n`` must stay low for at least 4 apb_clk cycles, so that the bridge
sees the core reset before it ends.

Modes and test
--------------

========= ================ ======================== ==============
Mode      ``scan_mode``    ``scan_en``              core_clk
========= ================ ======================== ==============
func      0                0                        1.0 ns
shift     1                1                        10 ns
========= ================ ======================== ==============

Full scan has eight chains in core_clk and one in apb_clk, stitched by
location after placement. The registers behind one clock gate are kept
together in a chain, so that few shift paths run between a gated and an
ungated subtree, where the skew between them would need hold buffers. Every register bank with an enable goes through
``fxc_clock_gate`` (ICGx1, test enable tied to ``scan_mode``). A register
with a synchronous reset is gated on (enable or reset), so that reset always
reaches it. The reset synchronizers are bypassed in ``scan_mode``.

Floorplan and clocking
----------------------

Sizes
~~~~~

The first plan counted about 50,000 logic cells. At ``LANES`` = 6 the flow's
flat synthesis gives 60,942 logic cells and 11,817 flops (buffers, tie cells
and SRAMs left out), about 22% more. A synthesis that keeps the hierarchy
(``scripts/unit_cells.py``, LVT at the slow corner, no optimization across
units, so 57,004 cells in all) shows where they go:

================== ====== ============ ======= =======
Unit               Copies Logic cells  Flops   Share
================== ====== ============ ======= =======
FFT                1      20,187       4,631   35%
Lanes              6      14,518       2,082   25%
Accumulators       3      10,002       2,520   18%
Registers          1      2,318        727     4%
Drain              1      2,301        912     4%
Scaler             1      2,162        129     4%
Ingest             1      1,588        59      3%
Chain pipeline     1      1,092        409     2%
Stream pipeline    1      884          436     2%
Operand registers  3      771          384     1%
Staging, scheduler,       1,181        208     2%
APB bridge, resets
================== ====== ============ ======= =======

The FFT holds the captured burst (2,048 flops) and the Z store (768), so it is
the largest share. Synthesized on its own, as for the lane count, it gave about
25,000 cells; inside the hierarchy it maps to 20,187.

At about 0.14 um2 a cell, 61,000 cells are about 8,500 um2. The SRAMs add
8,895 um2 (six banks of 16.72 x 84 um and two register files of
8.36 x 28 um). The outline was fixed at RTL freeze at 237.6 x 153.36 um
(36,439 um2), with the width a multiple of the M7 strap pitch, and the first
placement started at 53% utilization.

Placement
~~~~~~~~~

- The banks sit flush with the north edge as three mirrored pairs (FN, N), so
  that both pin edges of a pair face a shared channel of about 18 um. The
  channel holds the pair's read-modify-write pipeline and drain read.
- The north-west corner stays free of macros. It holds the APB bridge, the
  registers, the channel table and the scheduler, under the north pins.
- The southern band of about 55 um holds the datapath. The stream and chain
  pins sit at the same heights on west and east, and their middle registers
  at mid-width. Staging, scaler and FFT sit west of centre, near ingest.
- Lane pair ``k`` sits under bank pair ``k`` with its operand register copy.

Pins
~~~~

Stream ports are on M4 and chain ports on M6, west and east at identical
offsets, so that abutted copies connect straight across. APB, scan and reset
pins are on the north edge on M5. ``core_clk`` enters on the south edge at
the south-west corner on M5, where the row's clock feed arrives.

Power
~~~~~

M1 and M2 carry the follow-pin rails, M5 vertical straps (also over the SRAMs,
whose supply pins are on M4), M6 horizontal straps and M7 vertical straps,
which are the block's supply pins. Signals and clocks stay on M1 to M7. The
static IR drop budget is 0.8% in the macro and 1.2% in the top, which holds
the chip grid on M8 and M9. The SRAMs count 6 mW (256x128) and 2 mW (64x64)
for IR, so the bank row alone draws about 36 mW over 154 x 84 um, or
2.8 W/mm2. The strap pitches at both levels follow from that peak, not from
the average.

The first routed block read 1.56% against this budget in sign-off (record
"fxc sign-off, run 1"), although the grid's own estimate came to about 1.5 mV.
That estimate gave the whole M2 to M5 via stack 0.5 mV, while sign-off takes
17.2 ohm for each V1 to V3 cut and 11.8 ohm for V4. Most of the core was
within 0.2%; the misses were the staging register files (1.56%), each drawing
7.6 mW in sign-off's power run (against the 2 mW counted above), about 11 mA,
through M4 bars that only one or two M5 straps crossed, and the
clock root buffers (0.85%), fed along 18 nm rails between stacks 5.4 um
apart. The grid of round 6 therefore has M5 every 2.7 um, and each staging
file has its own M5 (every 0.86 um) and M6 (every 1.5 um) joined to a VDD and
a VSS M7 strap that the floorplan puts over it.

At the top, sign-off's drop check hangs each copy's power on one node of each
of its M7 pins, at the copy's centre, so that all of it enters the chip grid
on one M8 row. The copy's own M6 straps feed those pins every 5.4 um instead.
The pair's drop script spreads each copy's load along its pins at that pitch,
at the bank row's density, and adds the block's own drop from its sign-off
run to the chip grid's.

Clock
~~~~~

The tree builder works from the SW pin, with clock wires estimated on M5 and a
non-default rule on the upper levels. Each clock gate is placed with its
registers, and the SRAM clock pins are moved onto the register tree. A
scripted step after the tree measures the port registers and corrects their
window with buffers on leaf nets.

The tree builder balances the branches with chains of delay buffers sized for
about 20 ps each, but a delay buffer at a shared branch point adds up to 30 ps.
After the tree, a delay buffer is taken out where its branch ends late of the
median, and a gated branch that is early of it gets one at its gate. Branches
with port registers are not delayed, because the input ports' hold counts from
the mean arrival.

Each SRAM is clocked about 100 ps (at SS) ahead of the registers around it.
Every SRAM input needs 50 ps of hold, while the paths into the SRAMs have
more than 300 ps of setup slack and the read paths gain what the inputs give.
Each SRAM clock pin is therefore hung, behind a buffer of its own, on the
ungated tree net whose arrival is nearest that lead. The lead is not a
register's insertion, so the targets below leave the SRAM pins out.

============================ ==============
Target                       Value
============================ ==============
Insertion at every flop      at most 350 ps
Insertion at port registers  250 to 350 ps
Skew                         at most 80 ps
============================ ==============

Insertion is counted at SS from the block's clock pin to each register's
clock pin. The delay of the driver outside the pin belongs to the chip's clock
feed and is left out; with the specification's BUFx4 model on the pin it is
about 39 ps. The SRAM clock pins are not registers here and keep their lead.

Verification
------------

The testbench is written from this plan and the interface specification and
checks bit-exact results against vectors from the model. Its runs and the
figures it prints are listed in *Markethill-FXC interface*, section
Verification figures.

RTL freeze
----------

The RTL (rtl/ and the SRAM models in sim/) is frozen at commit 28d2469, and the
outline with it. A later RTL change names the sign-off report, review finding
or failing test that needs it. The one change since the RTL of the first
routed layout (commit 6794609) gates the block's simulation-only invariant
checks with the raw reset, because the pair's gate-level simulation from a
random start failed them; the synthesized logic is the same.
