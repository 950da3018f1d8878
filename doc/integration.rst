Markethill-FXC integration notes
================================

The chip places sixteen copies of ``fxc`` in four rows of four. The copies
of a row abut east to west, so the row's sample stream and result chain pass
from copy to copy through abutted pins, with no wire of the chip's own at the
seams. Every copy has its own APB port. A row shares one core clock feed, one
``core_rst_n`` net and the scan controls, and its scan chains run from copy
to copy. Ports, registers and behaviour are in *Markethill-FXC interface*,
and the sizes and budgets are derived in *Markethill-FXC plan*.

Timing, clock insertion, skew and drop figures below are those of round 9
(runs/round-9.rst), the hand-off of release 1.0, unless another round is
named. Round 9 was rebuilt from a clean checkout and its sign-off ends
SIGNOFF PASS. Each figure names its run record, and each will change with
the next flow round.

Release 1.2
-----------

Release 1.2 is release 1.1's design with two RTL mends (*Markethill-FXC
plan*, patched for release 1.2: each bank queues up to three updates, and an
owned burst judged in a soft clear's first cycle is dropped and counted). It
is laid out anew from the patched sources by the same flow, so every cell is
placed again, and two clock leaves are split by an ECO after routing. For
chip integration it changes the following, and nothing else:

================ ===========================================================
Item             Change
================ ===========================================================
Ports            none: names, widths, sides, layers and pin order stay
Outline, pins    unchanged (237.6 x 153.36 um, pins placed by the same
                 script)
Register map     none; ``ID`` still reads 0x4658_4302, so software cannot
                 tell release 1.2 from release 1.1 by it
Behaviour        zoom sums are right for every spacing of zoomed bursts;
                 ``DROPS`` also counts an owned burst judged in a soft
                 clear's first cycle
Scan chains      chains 0 to 7 hold 1,594 or 1,595 flops, chain 8 holds 53
Timing views     written from the new routed database (make r12-views);
                 clock insertion at SS 267.2 to 336.0 ps, port registers
                 268.4 to 336.0 ps
Hand-off set     ``make r12-handoff-set`` in build/handoff-r12, with the
                 model and vector generator of the patched copy; the
                 manifest names the seven patches
================ ===========================================================

Release 1.2 is not signed off. The block's sign-off ends SIGNOFF PASS, also
as a release run (runs/release-1.2.rst: setup +20.71 ps at SS, hold
+3.27 ps at FF, 84.96 mW, 0.434% drop), but the pair on its views is open under the same
four 'tool:' rows as release 1.0's pair (section Open sign-off rows), and
no clean-checkout ``make signoff`` has been made for release 1.2. The
figures below are release 1.0's.

Release 1.1
-----------

Release 1.1 adds the saturation flags as an ECO on release 1.0's block. For
chip integration it changes the following, and nothing else:

================ ===========================================================
Item             Change
================ ===========================================================
Ports            none: names, widths, sides, layers and pin order stay
Outline, pins    unchanged; the ECO moves no cell of release 1.0
Register map     ``ID`` reads 0x4658_4302; ``STATUS`` bit 4 ``saturated``
                 (read only), the flag of the set that is draining or was
                 drained last (*Markethill-FXC interface*, section
                 Saturation flags)
Scan chains      43 flops more: chains 0 to 3 hold 1,555, 1,551, 1,550 and
                 1,539 flops, chains 4 to 8 are unchanged
Timing views     written again from the ECO's routed database (make
                 sat-views): the same 2,098 tables for the same pins and
                 arcs; the largest change against release 1.0 is 8.15 ps at
                 SS (5.61 at TT, 3.93 at FF) on the clock-to-output of
                 ``stream_out_data[111]`` and 8.10 ps at SS (6.39, 6.07) on
                 the ``core_rst_n`` constraint, which now also meets a new
                 gate behind the port's buffer; transitions change by at most
                 0.55 ps (``make sat-views-delta``, on run 15)
Hand-off set     ``make sat-handoff-set`` in build/handoff-saturation: the
                 same files as release 1.0's, from the ECO's database and
                 views, with the model and vector generator of the patched
                 copy; the manifest names the four patches
================ ===========================================================

The ECO's database is signed off (runs/saturation-eco.rst, section
Sign-off of run 15: SIGNOFF PASS, setup +10.48 ps at SS, hold +5.26 ps at
FF, 84.94 mW, 0.582% drop). The pair on its views is open only under the
same four 'tool:' rows as release 1.0's pair, with the same figures to
within 1 ps (section Open sign-off rows). The figures below are release
1.0's.

Block and hand-off set
----------------------

================== ==========================================================
Item               Value
================== ==========================================================
Outline            237.6 x 153.36 um, LEF ``CLASS BLOCK``, origin at 0
Orientation        R0 for every copy
Metal inside       M1 to M7, with an obstruction over the whole outline on
                   each of them, so M8 and up are free over the block
Supply pins        ``VDD`` and ``VSS`` on M7
Corners            SS (0.63 V, 100 °C), TT (0.70 V, 25 °C), FF (0.77 V, 0 °C)
Clocks             ``core_clk`` 1.0 GHz, ``apb_clk`` 100 MHz, asynchronous
Power              84.79 mW at TT with the bench workload
                   (runs/round-9.rst)
SRAMs              six ``fakeram_256x128`` and two ``fakeregfile_64x64`` of
                   the kit
================== ==========================================================

``make handoff-set`` (mk/handoff.mk) writes the set into ``HANDOFF_DIR``
(build/handoff by default) from the hand-off database and the block's views.
It brings the views up to date first, and runs the whole hand-off flow only
when the database is missing. ``make handoff-pack`` repacks existing files and
rebuilds nothing. Nothing of the set is committed (runs/handoff-set.rst).

====================== ==========================================================
File                   Contents
====================== ==========================================================
``fxc.gds``            layout of the ``eco`` variant
``fxc.lef``            abstract: outline, pins, M7 supply pins, obstructions
``fxc_ss.lib``         timing model at SS, likewise ``fxc_tt.lib``, ``fxc_ff.lib``
``fxc.v``              netlist without fill, decap and tap cells (69,569 cells
                       and 8 SRAMs in round 9)
``fxc_physical.v``     every cell with its supply pins, fill, decap and taps
                       included, for LVS and power work at the chip
``fxc.spef``           routed parasitics, one extraction for all corners
``fxc.sdc``            the block's constraints as the views were written
``fxc.pins``           pin order: edge, direction, layer and centre of all 559
                       pins
``model/fxc_model.py`` reference model
``tests/gen_cases.py`` vector generator, which imports the model from beside it
``manifest.txt``       size, sha256, origin (make target or run) and commit of
                       every file
====================== ==========================================================

The manifest names the commit at packing time, with ``-dirty`` when the working
tree differs, and marks a committed source that was edited after the commit.
The SRAM cells are empty in ``fxc.gds``, because the kit has abstracts of them
and no layout, so the chip's GDS merge must allow them empty as the block's
does.

``make signoff`` builds the set too. Round 9's set was written by it at
commit 907d45b, from the ECO'd database of the clean rebuild. Apart from
the views' own checks (``make check-liberty``, ``make check-abutment``) no
tool has read the set back.

Abutment and orientation
------------------------

Every copy is placed R0, and the east neighbour's origin lies 237.6 um east of
the west copy's, at the same y. Then ``stream_out_*`` of each copy meets
``stream_in_*`` of its east neighbour, ``chain_out_*`` meets ``chain_in_*``,
and ``chain_in_ready`` of the east copy meets ``chain_out_ready`` of the west
copy. A copy mirrored about the y axis would face its outputs west, so no
copy of a row may be mirrored. The pair and the abutment check cover R0 only.

=================================================== ===== ===== ====================
West copy's east edge to east copy's west edge      Layer Pairs Centre y (um)
=================================================== ===== ===== ====================
``stream_out_*`` to ``stream_in_*``                 M4    145   21.180 to 48.828,
                                                                every 0.192
``chain_out_valid``, ``_tag``, ``_data`` to         M6    81    27.216 to 44.944
``chain_in_valid``, ``_tag``, ``_data``
``chain_out_ready`` from ``chain_in_ready``         M6    1     45.136
=================================================== ===== ===== ====================

The M4 pins are 0.024 um wide and reach 0.084 um into the outline, the M6
pins 0.032 um and 0.07 um. The chain pins step over the M6 straps, so their
spacing is not uniform. ``fxc.pins`` gives every centre.

The other pins need routing from outside the outline, since the obstruction
covers M1 to M7:

- North edge, M5: 104 pins from x = 4.476 to 59.916 um (``apb_clk``, both
  resets, ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out`` and the APB
  port).
- South edge, M5: ``core_clk`` at x = 2.124 um.

The space between rows is the chip's own choice. The pair used a south margin
of 8.64 um for the clock root and a north margin of 10.8 um for the APB, scan
and reset buffers and the scan link. Its margins are whole multiples of
1.728 um in x and 8.64 um in y, which keeps the copies' pins on the top's
tracks and the copies on its sites and rows (flow/fxc_pair/config.mk).

``make check-abutment`` places the LEF twice, west and east, the east copy at
x = 237.6 um, and requires every seam pin to meet its partner with opposite
direction, the same layer, the same offset and a shared edge. With the pin
order file it also compares edge, direction, layer, centre (within 1 nm) and
order of every pin with the LEF. On the hand-off views it passed with 227
seam pairs (145 on M4, 82 on M6) and 559 pins compared. ``make
abutment-negative`` shows it failing on a pin moved by one track, a pin on
another layer, a missing pin, an extra pin on a seam edge and a pin-order row
that disagrees with the LEF (runs/handoff-set.rst).
``scripts/check_abutment.py`` also takes two LEFs, west copy first.

Clock
-----

The chip's ``core_clk`` feed must reach each copy's pin at the south-west
corner (south edge, M5, x = 2.112 to 2.136 um). The pin's load is about
10 fF (9.99 fF at SS and 10.48 fF at FF in the views). The copy's tree is
built from that pin, and every insertion figure here counts from it. The driver outside
the pin belongs to the chip's feed. With a BUFx4 on the pin it adds about
39 ps (*Markethill-FXC plan*, section Clock).

==================================== ================ =====================
Figure at SS                         Target           Round 9
==================================== ================ =====================
Insertion at every flop              at most 350 ps   268.3 to 314.4 ps
Insertion at port registers          250 to 350 ps    272.5 to 309.1 ps
Skew                                 at most 80 ps    46.1 ps
==================================== ================ =====================

These are ``make check-clock`` on the routed database. Sign-off of the same
database reads a mean latency of 290.6 ps at SS, with every port register
within 22.4 ps of it (runs/round-9.rst).

Clock tree groups
~~~~~~~~~~~~~~~~~

Each Liberty view states the copy's tree as one ``min_clock_tree_path`` and one
``max_clock_tree_path`` group on ``core_clk`` and on ``apb_clk``, with scalar
rise and fall values. They are the earliest and latest arrival, from the pin
and without derates, over every register, lockup latch and SRAM clock pin
(12,323 on ``core_clk``, 56 on ``apb_clk``). ``make views`` on round 9's
``eco`` variant wrote (ps):

======== ====== ========== ========== ========== ==========
Clock    Corner Min, rise  Min, fall  Max, rise  Max, fall
======== ====== ========== ========== ========== ==========
core_clk SS     191.10     204.80     304.15     322.07
core_clk TT     156.76     166.14     246.34     260.71
core_clk FF     139.06     146.28     218.42     230.07
apb_clk  SS     94.44      98.92      105.44     113.80
apb_clk  TT     73.15      74.60      81.50      85.81
apb_clk  FF     62.10      62.14      70.91      71.87
======== ====== ========== ========== ========== ==========

The ``core_clk`` minimum is an SRAM clock pin, which leads the registers by
design. The groups carry ``related_pin`` (flow/fxc/views/clock_tree.py).
Round 6's views state the same groups without it (runs/views-insertion.rst).

Neighbour difference
~~~~~~~~~~~~~~~~~~~~

Neighbouring copies may see ``core_clk`` up to 30 ps apart, either copy late.
The pair's constraints give each copy's pin a clock of its own, with 60 ps of
setup and 40 ps of hold uncertainty between the two (the 30 ps on top of the
ordinary 30 ps and 10 ps). Flat timing of the pair routed with round 9's
views, both netlists and both SPEFs, with each copy's clock 30 ps early in
turn (``make flat-timing``, runs/round-9.rst):

====== ===== ============ ========== =========
Corner Mode  Copy early   Setup (ps) Hold (ps)
====== ===== ============ ========== =========
SS     func  ``u_west``   +11.8      +29.8
SS     func  ``u_east``   +11.8      +29.8
FF     func  ``u_west``   +269.0     +4.5
FF     func  ``u_east``   +209.0     +4.5
SS     shift ``u_west``   +1,805.8   +34.6
SS     shift ``u_east``   +1,805.9   +34.6
FF     shift ``u_west``   +1,887.5   +8.6
FF     shift ``u_east``   +1,887.5   +8.6
====== ===== ============ ========== =========

On the Liberty views alone (``make pair-timing``), every path between the
copies meets with either copy 30 ps late: the worst are +256.7 ps of setup at
SS, east to west, and +89.0 ps of hold at FF, west to east, in both modes.

The pair's own tree reaches ``u_west/core_clk`` at 71.5 to 81.7 ps and
``u_east/core_clk`` at 83.1 to 94.5 ps at SS (50.1 to 56.8 ps and 61.7 to
69.7 ps at FF), so the east copy is about 12 ps later (``make
pair-timing``, round 9). The tree groups hold
for the 0 ps clock transition of the views' constraints, and how far the
feed's transition moves the copy's tree was not measured.

``apb_clk`` enters on the north edge (M5, x = 4.476 um). No limit is stated
for its difference between neighbours, although chain 8 crosses every seam
on it in the shift mode.

Power
-----

The block's supply pins are its M7 straps, 22 for ``VDD`` and 22 for ``VSS``,
0.544 um wide, at a pitch of 10.8 um for each net and running from
y = 2.151 to 151.209 um. The first ``VSS`` strap starts at x = 2.808 um and
the first ``VDD`` strap at x = 8.208 um. The outline is 22 strap pitches wide,
so the pattern repeats exactly from copy to copy along a row. Inside the
block, M6 straps every 5.4 um and M5 straps every 2.7 um feed down from the
pins (flow/fxc/config.mk).

The chip grid is M8 and M9, as the pair builds it (flow/fxc_pair/pdn.tcl and
config.mk):

============== ===============================================================
Item           Value
============== ===============================================================
M8, M9 straps  1.6 um wide, 3.8 um apart, pitch 10.8 um for each net
M7 to M8 cuts  arrays at a cut pitch of 0.078 um, where M8 crosses each M7 pin
M8 to M9 cuts  arrays at a cut pitch of 0.114 um
Bumps          one array for each net, pitch 32.4 um, size 16 um
               (``FXC_BUMP_SIZE``), the two arrays offset by half a pitch
============== ===============================================================

Default V6 and V8 arrays break the deck's cut spacing, so the pair spreads
the cuts. Over the copies the pair leaves M5 to M7 to the abstracts, and M8
and M9 run across everything. The bump pitch follows from the bank row's
peak of 2.8 W/mm2. Scaling a reference grid to that density gives a pitch of
at most 36.3 um, and 32.4 um (three strap pitches) reads 0.96% by the same
scaling (runs/pair-1.rst).

The static drop budget is 2%, of which 0.8% (5.6 mV) is the block's and 1.2%
the top's. Round 9 figures:

=============================== ====== ==================== ======================
Where                           Budget Round 9              Record
=============================== ====== ==================== ======================
Block, sign-off                 0.8%   0.55% VDD (3.87 mV), runs/round-9.rst
                                       0.43% VSS
Top grid, pair's drop script    1.2%   0.148% VDD,          ``make pair-ir``
                                       0.215% VSS
Top grid with the block's 0.56% 1.2%   0.71% VDD, 0.78% VSS ``make pair-ir``
Top, sign-off                   1.2%   1.55% VDD, 2.02% VSS runs/round-9.rst
=============================== ====== ==================== ======================

The pair's drop script adds the block's figure as set in the pair's
configuration (``FXC_BLOCK_DROP_PCT``, 0.56%, round 8's), which lies above
round 9's 0.55%.

Sign-off's top figure hangs each copy's whole power on one node of each M7
pin at the copy's centre, so all of it enters on one M8 row. The pair's drop
script (``make pair-ir``) spreads each copy's load along its pins every
5.4 um at the bank row's density, and adds the block's own figure
(``FXC_BLOCK_DROP_PCT``) to the grid's.

Scan
----

Every copy has nine scan chains, 0 to 7 on ``core_clk`` and 8 on
``apb_clk``, stitched by location after placement. Chain ``k`` of a copy
continues as chain ``k`` of its east neighbour, so the chip joins
``scan_out[k]`` of each copy to ``scan_in[k]`` of the next, as the pair does
(rtl/fxc_pair.sv). Both sit on the north edge on M5 (``scan_in`` at
x = 7.164 to 11.292 um, ``scan_out`` at 11.772 to 16.236 um), so each link
runs about 233 um along the row's north side. ``scan_en`` and ``scan_mode``
go to every copy.

===== ============= =========== ========================================
Mode  ``scan_mode`` ``scan_en`` Clocks
===== ============= =========== ========================================
func  0             0           ``core_clk`` 1.0 GHz, ``apb_clk`` 100 MHz
shift 1             1           both at 10 ns (100 MHz)
===== ============= =========== ========================================

``scan_mode`` opens the test enable of every clock gate and bypasses the
reset synchronizers. The gate-level shift run holds both resets high and
drives both clocks in phase from one 10 ns clock. On round 4's placed
database it passed all nine chains, with 1,538 flops in chains 0 to 6,
1,539 in chain 7 and 53 in chain 8 (runs/scan-shift.rst). The lengths change
with every placement. The stitching step writes the chain record
(``scan_chains.txt``, each chain's flops in order and its end inversion) into
the flow's results, and the hand-off set does not include it.

Each chain now ends on a lockup latch (DLLx1, open while its clock is low)
between its last flop and ``scan_out`` (flow/fxc/scan_stitch.tcl). The latch
does not invert. ``scan_out`` changes after the falling edge of the chain's
clock at the copy's own registers, half a shift cycle after the last flop.
The next copy then takes the old bit at its rising edge with about half a
cycle of hold margin, less the clock difference between the two copies, and
the new bit half a cycle later. The latch came after round 6, so the round 6
views still launch ``scan_out`` at the rising edge, and with them the pair
missed hold by 3.5 ps at FF on that link (runs/pair-3.rst).

Round 9's routed netlist shifts all nine chains through two copies with
either copy's clock 30 ps late (``make scan-sim-pair``, runs/round-9.rst),
and flat timing of the pair meets the link's hold by 8.6 ps at FF in the
shift mode. The falling-edge launch has a
cost in func mode, where the block's budgets for the scan ports still assume
a rising-edge launch: on round 7's views the pair's sign-off misses setup from
``u_west/scan_out[4]`` to ``u_east/scan_in[4]`` by 242.9 ps at SS, and the
pair's own ``scan_out`` misses its output budget by 284.2 ps (DR-23 in
*Markethill-FXC design review*). With ``scan_en`` at 0 no scan flop takes
that data, so the func-mode constraints of the block and the pair now declare
those setup paths false and keep their hold checks. The chip's func-mode
constraints should treat its scan pins the same way.

The block's constraints give the scan ports 30% of the period as input and
output delay (3 ns in the shift mode) and a minimum of 0. Capture has no
record, and the shift simulation has no delays.

Resets
------

+----------------------+------------------------+----------------------------------------------------+
| Reset                | Net                    | Effect                                             |
+======================+========================+====================================================+
| ``core_rst_n``       | one net for the whole  | The whole core is in reset. Stream and chain       |
|                      | row                    | outputs are invalid, ``chain_in_ready`` is low,    |
|                      |                        | beats at the inputs are lost and every APB         |
|                      |                        | transfer ends with PSLVERR.                        |
+----------------------+------------------------+----------------------------------------------------+
| ``apb_rst_n``        | shared by both copies  | The bridge takes no transfer, with ``apb_pready``  |
|                      | in the pair            | and ``apb_pslverr`` low. The core runs on with its |
|                      |                        | registers intact.                                  |
+----------------------+------------------------+----------------------------------------------------+
| ``CTRL.soft_clear``  | a register of each     | Ingest, scheduler, FFT, drain and burst queue of   |
|                      | copy                   | that copy restart and its banks are cleared. Its   |
|                      |                        | stream, parity and chain run on.                   |
+----------------------+------------------------+----------------------------------------------------+

Both resets assert asynchronously and release through a two-flop
synchronizer in their own domain. If ``core_rst_n`` rises in cycle ``n``, a
copy works from cycle ``n + 2``, and ``chain_in_ready`` is high from
``n + 3``. Beats offered to the row before every copy works are lost. Then
both sets of every bank are cleared for 256 cycles (``STATUS.clearing``).
Registers take the synchronized reset synchronously, so both clocks must run
while the resets are low. ``core_rst_n`` must stay low for at least 4
``apb_clk`` cycles, so that the bridge sees it. A transfer is served when its
setup cycle comes 2 ``apb_clk`` cycles or more after the release of both
resets. One that comes earlier after the release of ``core_rst_n`` ends with
PSLVERR.

``core_rst_n`` also resets the stream pass-through and the integration
parity, which every copy of a row must count alike. So it must be one net
for the row and never be used on one copy alone. A single copy is cleared by
``CTRL.soft_clear``, which resets its ingest, scheduler, FFT, drain and
burst queue, clears its banks (``STATUS.clearing`` is 1 for 257 cycles) and
copies the shadow configuration into the active one. Its stream, parity and
result chain keep running, and own results that have not yet entered the
chain are lost.

The interface sets no order between the two resets. After core reset the
channel table is empty, so a copy owns nothing until software writes it, and
the shadows become active at the first swap with ``CTRL.commit`` set or at
once by a soft clear. An order that follows from these rules:

1. Run both clocks and hold both resets low, ``core_rst_n`` for at least 4
   ``apb_clk`` cycles.
2. Release both resets.
3. From 2 ``apb_clk`` cycles later, write ``INSTANCE``, ``TABLE`` and
   ``ZOOM`` of each copy.
4. Write ``CTRL`` with ``enable`` and ``soft_clear``. The clear copies the
   shadows, and the copy takes owned bursts once ``STATUS.clearing`` is 0.

The pair's constraints bound ``core_rst_n`` to each copy's pin by one
``core_clk`` period (1 ns) and check no hold on it. In the pair's first
round one BUFx4 drove the net into both copies, with 690 ps of slew at
``u_east/core_rst_n``, and the electrical check passed only because the
views give the pin no limit (runs/pair-1.rst). The chip must set its own
limit on this net.

APB
---

Each copy is an APB3 slave of its own, with 12-bit byte addresses and 32-bit
registers, and needs its own ``apb_psel``. The pair gives each copy a full
set of APB ports and shares ``apb_clk`` and ``apb_rst_n``. ``apb_pready``
rises by the fourth access cycle at the latest while ``core_clk`` runs at
1.0 GHz. The register map is in *Markethill-FXC interface*, section
Registers. At integration, ``INSTANCE`` must hold a different number (0 to 3)
in each copy of a row, since it is the only tag field that tells the copies'
results apart.

================================== ============================================
Item                               Value
================================== ============================================
Input and output delay             4,000 ps of the 10 ns period, minimum 0
Output load                        10 fF
Read data held at 0                ``apb_prdata`` bits 17, 18, 21, 23, 24, 27,
                                   28, 29 and 31, with no timing arc
Write data never read              ``apb_pwdata`` bits 13 to 15 and 17 to 31
================================== ============================================

Result chain and drain
----------------------

The result chain carries one beat a cycle from west to east through the four
copies. When upstream beats and own results both wait, each copy's arbiter
serves them in turn, so the four copies' results leave the row's east end
interleaved and the reader sorts them by tag:

============ ==========================================================
Tag bits     Meaning
============ ==========================================================
``[15]``     kind: 0 coarse, 1 zoom
``[14]``     integration parity of the drained integration
``[13:12]``  ``INSTANCE`` of the copy that made the result
``[11:6]``   baseline, 0 to 35
``[5:0]``    entry 0 to 23 (coarse) or bin 0 to 15 (zoom)
============ ==========================================================

Each copy's own 1,440 beats keep the order of *Markethill-FXC interface*,
section Result chain. Upstream beats pass a copy unchanged and in order, in 3
cycles through an idle copy, so 12 cycles through a row. The stream also
takes 12 cycles through a row (runs/row-drain.rst). The west end's
``chain_in`` may carry upstream beats or stay idle. A copy whose
``chain_out_ready`` stays low holds at most five beats.

The last copy of a row carries 4 x 1,440 = 5,760 beats after each boundary,
so every integration must last at least 6,000 cycles. The plan's worst case
(all four zoomed bursts last, back to back) counts about 5,928 cycles. The
four-copy row bench measured (runs/row-drain.rst):

============ =========== ================ ===================== ===========
Case         Order 0123  All 24 orders    Cycles with ready     Under 6,000
                                          high
============ =========== ================ ===================== ===========
worst        5,894       5,894 to 5,918   as the drain          82
upstream     5,900       5,900 to 5,924   as the drain          76
backpressure 9,627       9,627 to 9,650   5,810 to 5,828        172
seed         5,894       5,894 to 5,918   as the drain          82
============ =========== ================ ===================== ===========

The upstream case offers 64 beats at the west end during the drain. The plan's
count leaves room for about 72, and more than 64 was not run. Under
backpressure (``chain_out_ready`` high in 60% of the cycles at random) the
6,000-cycle limit applies to the cycles with ready high. Long holds of ready,
coarse bursts still pending at the boundary and an owned boundary burst were
not run. The channel tables of a row's copies should not overlap, since every
copy whose table holds a channel takes its bursts.

Accuracy of the views
---------------------

``make check-liberty`` compares every arc of each Liberty view with the
block's own STA on the same netlist and SPEF. On round 9 every arc lies
within 1.73 ps of it at SS, 1.25 ps at TT and 1.00 ps at FF, against the
10 ps allowed (runs/round-9.rst). What the views model, and what they leave
out:

+--------------------+--------------------------------------------------------------------+
| Item               | What the views hold                                                |
+====================+====================================================================+
| Extraction         | The kit ships one OpenRCX rule set, so one ``fxc.spef`` serves SS, |
|                    | TT and FF, and all three views were written from it.               |
+--------------------+--------------------------------------------------------------------+
| Corners            | Each view is written in an OpenROAD session that loads only its    |
|                    | own corner's libraries (``mk/views.mk``), since with several       |
|                    | corners loaded every view takes the slow corner's clock-to-output, |
|                    | which would hide hold misses at the top. On round 9 the first      |
|                    | clock-to-output arc of the views starts at 241.3, 177.2 and        |
|                    | 141.2 ps at SS, TT and FF, and ``make check-liberty`` compares     |
|                    | each view with a session of its own corner.                        |
+--------------------+--------------------------------------------------------------------+
| SRAMs              | The SRAM models exist at the typical corner only. The block's      |
|                    | timing derates them by 10% at every corner, so every block figure  |
|                    | through them is an estimate. The SRAM clock pins set the           |
|                    | ``core_clk`` minimum of the tree groups.                           |
+--------------------+--------------------------------------------------------------------+
| Derates            | None, in the arcs or in the tree groups                            |
|                    | (runs/views-insertion.rst). The chip applies its own.              |
+--------------------+--------------------------------------------------------------------+
| Mode               | Functional only, with ``scan_en`` and ``scan_mode`` at 0. Neither  |
|                    | pin has an arc, and the shift mode is not modelled.                |
+--------------------+--------------------------------------------------------------------+
| Clock tree         | One min and one max group on each clock pin, scalar, for a 0 ps    |
|                    | clock transition. The clock-to-output and hold arcs also hold the  |
|                    | copy's own tree, about 290 ps at SS (runs/pair-4.rst).             |
+--------------------+--------------------------------------------------------------------+
| Drive and load     | No driving cell on the clock pins. Setup and hold values are       |
|                    | scalars for a BUFx4 on each data input, and clock-to-output arcs   |
|                    | are tables over 1.44 to 92.16 fF of load.                          |
+--------------------+--------------------------------------------------------------------+
| Tied read data     | No arc to the nine ``apb_prdata`` bits held at 0.                  |
+--------------------+--------------------------------------------------------------------+
| Limits and power   | No slew or capacitance limit on any pin, and no power data.        |
+--------------------+--------------------------------------------------------------------+

The block was closed with its stream and chain ports against 350 ps of input
and output delay in the 1 ns period, a minimum input delay of 0, a minimum
output delay of -60 ps and 5 fF of load on the seam outputs, all counted from
the mean clock arrival at its registers. At the two ends of a row the chip's
logic must fit the same budgets.

Open sign-off rows
------------------

The pair's whole sign-off on round 9's views and GDS, the hand-off of
release 1.0, ends SIGNOFF OPEN with 25 checks passed, every failure under one of these rows (runs/round-9.rst). Each open check
is a 'tool:' row of signoff/pending, a limit of the sign-off command rather
than of the design, and each was tried again on round 9 with signoff 1.6d.

+------------------------------------+--------------------------------------+------------------------------------+
| Row                                | Why sign-off cannot judge it         | What stands in, round 9            |
+====================================+======================================+====================================+
| ``fxc_pair:slack:hold/*``          | The pair has no register of its own  | ``make flat-timing``: hold +4.5 ps |
|                                    | and the mean clock arrival leaves    | at FF in func mode, +8.6 ps in     |
|                                    | macros out, so the input budgets     | shift mode. ``make pair-timing``:  |
|                                    | count from the clock pin while the   | +89.0 ps at FF on every path       |
|                                    | copies' hold arcs hold their own     | between the copies.                |
|                                    | trees. Sign-off read -170.1 ps at SS |                                    |
|                                    | and -130.4 ps at FF.                 |                                    |
+------------------------------------+--------------------------------------+------------------------------------+
| ``fxc_pair:slack:output_setup/*``  | The output budgets count from the    | ``make flat-timing``: setup        |
|                                    | clock pin too, without the copy's    | +11.8 ps at SS.                    |
|                                    | own insertion of about 290 ps.       |                                    |
|                                    | Sign-off read -18.5 ps at SS on      |                                    |
|                                    | ``stream_out_head[6]`` of            |                                    |
|                                    | ``u_east``.                          |                                    |
+------------------------------------+--------------------------------------+------------------------------------+
| ``fxc_pair:parasitics``            | The 227 seam nets join abutted pins  | ``make check-abutment``: all 227   |
|                                    | with no wire, so the extraction      | seam pairs meet.                   |
|                                    | finds none on them.                  |                                    |
+------------------------------------+--------------------------------------+------------------------------------+
| ``fxc_pair:ir:drop/*``             | Each copy's whole power hangs on one | ``make pair-ir``: 0.71% on VDD and |
|                                    | node of each of its M7 pins at the   | 0.78% on VSS with the block's      |
|                                    | copy's centre, which read 1.55% on   | 0.56%.                             |
|                                    | VDD and 2.02% on VSS.                |                                    |
+------------------------------------+--------------------------------------+------------------------------------+
