Runs of fxc and fxc_pair
========================

One row a run that decided something. Timing is at SS in the functional mode
with scan flops, clock gates, 5% OCV, 10% on the typical-only SRAM views and
30 ps uncertainty, with ideal clocks before the tree, so every figure is an
estimate. Overflow is the global placer's share of overflowed tiles up to
round 5 and the global router's afterwards. DRC is the detailed router's
own count.

===== ================== ========= =========== ====== ========== ===== ============= ==============================
Round Stage reached      WNS (ps)  TNS (ps)    Hold   Overflow   DRC   Area (um2)    Record
===== ================== ========= =========== ====== ========== ===== ============= ==============================
1     global placement   +29.0     0           n/a    0.16%      n/a   18,535        runs/fxc-place-1.rst
2     global placement   -22.6     -985.8      n/a    0.23%      n/a   18,350 (1)    runs/fxc-place-2.rst
3     global placement   -29.1     -1,441.0    n/a    0.30%      n/a   18,350 (1)    runs/fxc-place-3.rst
4     global placement   +72.1     0           n/a    0.60%      n/a   18,787        runs/fxc-place-4.rst
5     global placement   +89.4     0           n/a    0.36%      n/a   18,783        CI run on bcb5b66
C1    clock tree         -183.1    n/r         stop   n/a        n/a   n/r           runs/fxc-cts-1.rst
C2    clock tree         -22.2     -274.9      -2.3   n/a        n/a   +5.4% (2)     runs/fxc-cts-2.rst
G1    global route (3)   -23.5     -376        -19.3  0          n/a   n/r           runs/fxc-cts-3.rst
C3    clock tree         +0.2      0           +4.6   n/a        n/a   19,357 (4)    runs/fxc-cts-4.rst
G2    global route       -0.4 (5)  -0.9        +5.0   0          n/a   n/r           runs/fxc-cts-4.rst
R1    detailed route     n/r       n/r         n/r    0          0     n/r           runs/fxc-route-1.rst
C4    clock tree         -6.9 (5)  -22.7       +4.95  n/a        n/a   19,354        runs/fxc-cts-5.rst
G3    global route       -21.8 (5) -667        +4.9   0          n/a   19,487        runs/fxc-cts-5.rst
R2    detailed route     -29.2     -63.0       -8.7   0          0     19,487 (7)    runs/fxc-route-2.rst
C5    clock tree (8)     -27.7 (5) -461        +4.95  n/a        n/a   n/r           runs/fxc-cts-6.rst
C6    clock tree (10)    +31.6     0           +4.9   n/a        n/a   19,356        runs/fxc-round-6.rst
G4    global route (10)  +32.9     0           +5.0   0          n/a   19,485        runs/fxc-round-6.rst
R3    detailed route     +18.8     0           -1.0   0          0     19,485 (11)   runs/fxc-signoff-2.rst
E2    swap ECO (12)      +18.8     0           +0.3   0          0     19,485        runs/fxc-eco-2.rst
P1    pair to GDS (6)    -155.7    -8,542      n/r    0          0     73,044        runs/pair-1.rst
P2    pair to GDS (9)    met       0           -150.8 0          0     73,033        runs/pair-2.rst
P3    pair to GDS (13)   -1.6 (14) 0           -140.0 0          0     n/r           runs/pair-3.rst
P4    pair to GDS (15)   -1.6 (14) 0           -140.0 0          0     n/r           runs/pair-4.rst
C7    clock tree (16)    +31.0     0           +9.8   n/a        n/a   n/r           runs/fxc-round-7.rst
G5    global route (16)  +29.5     0           +10.2  0          n/a   n/r           runs/fxc-round-7.rst
R4    detailed route     +31.7     0           -2.1   0          0     n/r           runs/fxc-round-7.rst
E3    swap ECO (17)      +31.7     0           +1.8   0          0     10,648 (18)   runs/clean-rebuild.rst
P5    pair to GDS (19)   -242.9    -701.3      -198.6 0          0     n/r           runs/pair-5.rst
C8    clock tree (20)    +34.5     0           +11.0  n/a        n/a   n/r           runs/round-8.rst
G6    global route (20)  +31.1     0           +11.0  0          n/a   n/r           runs/round-8.rst
R5    detailed route     +28.3     0           -2.2   0          0     n/r           runs/round-8.rst
E4    swap ECO (21)      +28.3     0           +1.7   0          0     10,616 (18)   runs/round-8.rst
C9    clock tree (22)    +31.7     0           +11.0  n/a        n/a   n/r           runs/round-8.rst
G7    global route (22)  +33.0     0           +11.0  0          n/a   n/r           runs/round-8.rst
R6    routed (23)        -1.3      -1.3        +4.5   0          0     n/r           runs/round-8.rst
E5    swap ECO (24)      +11.5     0           +4.5   0          0     n/r           runs/round-8.rst
C10   clock tree (25)    +31.7     0           +11.0  n/a        n/a   19,355        runs/round-9.rst
G8    global route (25)  +33.0     0           +11.0  0          n/a   19,672        runs/round-9.rst
R7    routed (25)        -1.3      -1.3        +4.5   0          0     n/r           runs/round-9.rst
E6    swap ECO (26)      +11.5     0           +4.5   0          0     10,634 (18)   runs/round-9.rst
P6    pair to GDS (27)   -18.5     0           -170.1 0          0     n/r           runs/round-9.rst
S1    ECO route (28)     n/r       n/r         n/r    n/r        1,728 n/r           runs/saturation-eco.rst
S2    ECO route (29)     +10.7     0           +5.6   n/a        0     10,801        runs/saturation-eco.rst
S3    ECO sign-off (30)  +10.5     0           +5.3   n/a        0     10,801        runs/saturation-eco.rst
S4    make signoff (31)  +10.5     0           +5.3   n/a        0     10,801        runs/release-1.1-signoff.rst
V1    layout (32)        +31.8     0           +4.0   0          0     10,917        runs/release-1.2.rst
V2    layout (33)        +20.9     0           +3.3   0          0     10,900        runs/release-1.2.rst
V3    clock split (34)   +20.7     0           +3.3   n/a        0     10,900        runs/release-1.2.rst
===== ================== ========= =========== ====== ========== ===== ============= ==============================

\(1) 52.3% of the 35,090 um2 core; those rounds did not print the area.
\(2) Area added by 14,296 hold buffers, mostly on scan shift paths.
\(3) Stopped by hand after 42 minutes of non-converging hold repair; no
database was written.

n/r: not recorded.

\(4) Before the 1,323 hold buffers (+0.7%) of the stage's repair.
\(5) The bound on ``core_rst_n`` through the reset bypass, which the flow
times because it leaves ``scan_mode`` free. Every register-to-register path
meets (+2.3 ps at worst in round G3).
\(6) fxc_pair on stand-in views of the block from round G2; its outer ports'
budgets count from the clock pin (runs/pair-1.rst). Area includes the two
copies.

\(7) At global route; the detailed route adds no cells. Its timing is the
flow's final report on extracted parasitics, and the worst setup path is
between registers (``u_fft.step[0]`` to ``u_fft.input_real[1][14]``).
\(8) The tree stage alone, from round 4's placement, with the branch balance
step; judged on global routes without repair.

\(9) fxc_pair on the views and GDS of round R2 before its ECO. Hold is the
sign-off's, counted from the top's clock pin ('tool:' row in
signoff/pending); flat timing meets hold (+0.6 ps at FF).

\(10) Round 6: the new grid, leaf clusters of 24 within 45 um, and repair
margins (30 ps setup, 20% slew and capacitance, 10 ps on port hold), with
``scan_mode`` held at 0 in the flow; a first pass with it free was stopped
in the global-route repair.

\(11) Area at global route, since the route adds no cell. Timing is the
sign-off run's on its own extraction; the flow's final report read +18.77 ps
setup.

\(12) Two clock buffers swapped from SLVT to LVT on the routed database, no
wire changed; timing on sign-off's extraction.

\(13) fxc_pair on the views and GDS of round 6 before the swap ECO.

\(14) Output setup, counted from the top's clock pin ('tool:' row); flat
timing meets setup (+19.0 ps at SS) and misses hold by 3.5 ps at FF on the
scan chain across the seam.

\(15) fxc_pair on the views and GDS of the hand-off, the block's eco variant.

\(16) Built by ``make signoff`` from a clean checkout of a91a569: lockup
latches at the chain ends, repair margins of 11 ps hold and 31 ps setup.

\(17) One leaf buffer made LVT and two clock gates SLVT (commit b8651c7);
sign-off's figures. Sign-off failed on the bare ``scan_mode`` net's slew and
one lockup latch's clock slew.

\(18) Sign-off's cell area (standard cells without the SRAMs).

\(19) fxc_pair on round 7's views and GDS. The setup miss is the seam's scan
path in func mode (DR-23), which the constraints of 5fe8f3b declare false;
the hold figure is the outer inputs' 'tool:' row.

\(20) Built by ``make signoff`` from a clean checkout of 2be2aec: ``scan_mode``
free until the tree, lockup latches on their chains' ungated clocks, the
func-mode false paths of DR-23. Detailed-route figures are the ECO session's.

\(21) No swap; the ECO at 0e7ec53 left the port path that it read at -2.2 ps
to sign-off, whose figures these are. Sign-off failed on 29 ``scan_en`` pins
over the slew limit and one register on a clock trunk net.

\(22) Working run from round 8's placement with the fixes of 97bfe50 (leaf
buffers for registers on trunk nets, 35% slew margin on global routes).

\(23) Sign-off's slack check on the routed database of the working run: the
slew misses of round 8 are gone, and one FFT path misses setup.

\(24) One data buffer made SLVT by the ECO's setup pass (commit 934f53a);
sign-off's slack, electrical and clock checks pass apart from the two pending
rows under which nothing fails any more.

\(25) Round 9, release 1.0: built by ``make signoff`` from a clean checkout
of 907d45b, the flow of the working run of notes 22 to 24. Placement and tree
equal that run's byte for byte; the routed figures are the ECO session's.

\(26) The same swap as note 24, on sign-off's extraction; the block's whole
sign-off run ends SIGNOFF PASS with 30 checks passed, and so does its
``signoff run --release`` (runs/round-9.rst, section Release run).

\(27) fxc_pair on round 9's views and GDS; SIGNOFF OPEN with 25 checks
passed, every failure under a 'tool:' row. Both figures are outer ports'.

\(28) Release 1.1's functional ECO on round 9's hand-off database: 1,578
new cells placed in filler, the 2,995 touched nets routed and every other
wire kept. DRC is the count after the router's second pass (7,479 after
the first); the third stopped on DRT-1231, the stage ended without a
database, and no timing was read.
\(29) The same ECO on this machine's rebuild of round 9 (run 14 of
runs/saturation-eco.rst): routed clean by the router's own count, timing
from the configuration's sign-off run (hold at FF). That run failed: the
stage's extraction ahead of writing the database had dropped every net's
patches, so sign-off counted 48,348 nets rerouted (goal at most 4,665) and
its routing and DRC checks found minimum-area, enclosure and corner-spacing
faults.
\(30) Run 15 of runs/saturation-eco.rst: the stage writes its database
before the extraction. Timing from the configuration's sign-off run, which
ends SIGNOFF PASS (nets rerouted 3,740, cells added 1,578, cells moved 0).
\(31) One ``make signoff`` from a clean checkout of 7a80dfa that rebuilt
release 1.0 and then the ECO (runs/release-1.1-signoff.rst): the ECO's
figures equal run 15's, and release 1.0's equal round 9's.
\(32) Release 1.2, the patched sources laid out by the base flow (make
r12-handoff), with the swap ECO's clock cell swaps of make r12-eco-swap;
timing from the block's sign-off run, which ends SIGNOFF PASS. Its floorplan
check read a starting utilization of 54.3%, outside 53% +- 1.
\(33) Release 1.2 laid out again with the floorplan taking out the buffers
of synthesis (53.4% at the start); timing from the block's sign-off run,
which fails only the clock slew at four clock pins.
\(34) The clock split ECO on V2's swapped database (make r12-eco-clock), the
layout that is handed off; timing from the block's sign-off run, which ends
SIGNOFF PASS.

Round 5 is the placement of a clean CI run after the RTL wrote three
constructs in a form that Icarus reads (65,542 synthesized cells); its
slack differs from round 4 by synthesis alone. The clock-tree rounds ran on
round 4's database.

From round C1 on, timing is on the built tree (propagated clocks) at SS for
setup and FF for hold. The worst setup path of C2 is the core_rst_n bound,
which loses the tree's latency through its reference pin; the worst
register-to-register path has +3.4 ps. The latest flops arrive 374.6 ps after
the clock pin against the 350 ps cap, so ``make cts`` stops at its own window
check as committed.

Round 1 ran an earlier RTL whose result chain and drain were later changed.
Rounds 2 and 3 followed RTL changes to the chain, drain, scheduler, registers
and ingest; their worst paths were in the lane accumulate and the bank update,
which the RTL then shortened for round 4, where setup meets with 72 ps to
spare and the worst path moves into the FFT's input select. The lane count was chosen from the synthesis of
round 3 (runs/lanes.rst).
