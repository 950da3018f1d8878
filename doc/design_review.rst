Markethill-FXC design review
============================

The plan was reviewed before design work, with concrete cases worked through
it against the requirements. A second reading of the plan against
the requirements found DR-14 to DR-19, the RTL work found DR-20, and flat
timing of the routed pair found DR-21, the mutant runs found DR-22, and the
pair's sign-off on round 7 found DR-23. The table
keeps each finding that held, with the fix now in *Markethill-FXC plan* or
*Markethill-FXC interface* and the test or run that covers it. Bench runs are
named by their ``+test=`` argument (``fxc_tb`` unless ``fxc_pair_tb`` is
named).

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Stream valid flops gated on valid: after a burst, beat 15 repeats on
       every idle cycle, and valid stays unknown through reset.
     - high
     - Valid flops ungated with a synchronous reset; only header and data
       gated. Gated registers with a reset are enabled on (enable or reset).
     - ``boundaries`` (valid falls exactly 3 cycles after the last beat);
       every run checks pass-through each cycle; four-state simulation
   * - DR-2
     - Scaler clip at offset -1, exponent 15, mantissas (1, 0) gave (31, 31)
       instead of (2, 0).
     - high
     - Shift each mantissa left by the excess and saturate each component on
       its own.
     - ``numerics``; ``tests/cases/scaler``; model unit tests
   * - DR-3
     - Arithmetic right shift rounds toward minus infinity, so small noise
       gets a DC bias.
     - medium
     - Truncate toward zero.
     - ``numerics`` (offsets -16 and +15, every deficit 1 to 6)
   * - DR-4
     - Ingest looked only at owned bursts, so copies that own no boundary
       burst never swapped.
     - high
     - Beat 0 of every burst is read; the boundary acts in stream order
       whoever owns the burst.
     - ``malformed`` (boundary on a burst the copy does not own)
   * - DR-5
     - A constant input at exponent 12 needs exponent 16 after the FFT.
     - medium
     - Fixed output scale of 1/4 and saturation above exponent 15.
     - ``numerics`` (tone at input exponents 0, 12 and 15)
   * - DR-6
     - Banks hold undefined sums after reset.
     - high
     - Both sets of every bank cleared in parallel after core reset and soft
       clear (256 cycles); owned bursts meanwhile dropped and counted.
     - ``soft_clear``; ``workload`` from reset; ``boundaries``
   * - DR-7
     - A short integration reaches the next boundary with about 3,250 sums
       still unread.
     - high
     - Integrations last at least 6,000 cycles; an early boundary sets a
       sticky bit and owned bursts are dropped until the swap.
     - ``backpressure`` (boundary while the drain is held, two short
       integrations)
   * - DR-8
     - A core reset of one copy breaks its row.
     - medium
     - ``core_rst_n`` is one net per row; a copy is cleared alone by the soft
       clear, which keeps the pass-through running.
     - ``fxc_pair_tb`` ``soft_clear_pair``
   * - DR-9
     - An offset write at beat 8 scales one burst two ways; a zoom select
       change mixes two channels in one integration.
     - medium
     - Shadow registers copied at a boundary; per-burst latching at beat 0.
     - ``config``
   * - DR-10
     - A hand-placed clock trunk leaves gated branches unbalanced; one ICGx1
       cannot drive a 145-bit register.
     - high
     - Tree builder from the SW pin, M5 wire estimate, non-default rule on
       upper levels, gates placed with their registers, SRAM clock pins on the
       register tree, scripted port-register window correction.
     - clock-tree rounds 1 to 6; ``make check-clock`` on the routed block
       (258.6 to 317.1 ps, skew 58.5 ps)
   * - DR-11
     - Abutted hold budget at -0.03 ns output -min fails by 1.5 ps at FF.
     - medium
     - Output -min of -0.06 ns in the locked limits.
     - flat timing script (``make flat-timing``): the stream and chain
       paths meet hold at FF; see DR-21 for the scan chains
   * - DR-12
     - Inter-clock uncertainty replaces the ordinary uncertainty in OpenSTA.
     - medium
     - 60 ps setup and 40 ps hold if that model is used.
     - flat timing script, with 40 ps of hold uncertainty between the
       copies' clocks
   * - DR-13
     - The bank row's 2.8 W/mm2 makes the grid read 2.3% against a 1.2% share.
     - medium
     - Strap and bump pitches derived from the 2.8 W/mm2 peak.
     - ``signoff ir`` of the block (0.44%); the pair's drop script (0.59%
       and 0.66%), since sign-off lumps each copy's load
   * - DR-14
     - The zoomed channels of all four copies end an integration back to back
       (cycles -64 to -1); the first copy could swap only at cycle 256, so the
       last of 5,760 beats left after about 6,016 cycles.
     - high
     - The FFT runs beside the lanes on captured beats, and the drain starts
       at the boundary on words that no pending burst can update, using bank
       cycles left over. The chain idles only while every copy's banks are in
       zoom slots: about 5,928 cycles in that case.
     - ``workload`` with the zoomed burst last before the boundary
       (``drain_cycles``); the four-copy case by the count in the plan only
   * - DR-15
     - A boundary in the middle of a 24-write table update activates a
       half-written table.
     - high
     - ``CTRL.commit``: shadows are copied only at a swap with commit set, or
       by a soft clear.
     - ``config``
   * - DR-16
     - Boundaries queued during a chain stall spoil about 25 later
       integrations.
     - high
     - At most one pending swap; a further boundary merges with it, and the
       integration between them sends no results.
     - ``boundaries``; ``backpressure``
   * - DR-17
     - A 48-burst throughput measurement passes a scheduler that takes 97
       cycles a burst, since the spare raw buffer hides it.
     - medium
     - ``burst_cycles`` and ``zoom_burst_cycles`` are measured over 400
       consecutive bursts each.
     - ``coarse_rate``; ``zoom_rate``
   * - DR-18
     - A drain figure that ends at the copy's own last result passes a chain
       running at half rate.
     - medium
     - ``drain_cycles`` ends at the last of all 5,760 beats at ``chain_out``
       and checks that all arrived.
     - ``workload``
   * - DR-19
     - A soft clear resets one copy's parity, so its tags disagree with its
       row's.
     - medium
     - Parity counted beside the stream pipeline, reset only by
       ``core_rst_n``.
     - ``boundaries``; ``fxc_pair_tb`` ``soft_clear_pair``

   * - DR-20
     - The plan said that coarse bursts every 96 cycles after a zoomed burst
       lose 12 cycles once. The zoomed burst holds its raw buffer until about
       cycle 309, so the second coarse burst after it finds no buffer and is
       dropped.
     - medium
     - The plan now states that a zoomed burst takes the place of 304 cycles:
       the next owned burst comes at least 304 cycles after it.
     - ``workload`` and ``zoom_rate`` keep that spacing with no drop
   * - DR-21
     - The scan chains run from the west copy's ``scan_out`` to the east
       copy's ``scan_in``, whose minimum delays of 0 budget nothing for the
       copies' 30 ps clock difference: flat timing misses hold by 3.5 ps at
       FF with the west copy early.
     - medium
     - Each chain ends on a lockup latch (DLLx1, open while its clock is
       low), placed under its ``scan_out`` pin, so ``scan_out`` changes half
       a cycle after the last flop (*Markethill-FXC interface*, Integration
       notes). Built in round 7.
     - ``make scan-sim-pair``: round 6 loses a stage with the east copy 30 ps
       late, rounds 7 to 9 pass with either copy late; flat timing of round
       9's pair, the hand-off of release 1.0, meets hold with either copy
       early, +4.5 ps at FF in func mode and +8.6 ps in shift mode
       (runs/round-9.rst)
   * - DR-23
     - The lockup latch launches ``scan_out`` on the falling edge, while the
       block's func-mode budgets for the scan ports assume a rising-edge
       launch (the next copy's ``scan_in`` is budgeted to arrive at 30% of the
       cycle). The pair's sign-off on round 7's views misses setup in func
       mode by 242.9 ps at SS from ``u_west/scan_out[4]`` to
       ``u_east/scan_in[4]``, and the pair's ``scan_out`` misses its output
       budget by 284.2 ps.
     - medium
     - In func mode ``scan_en`` is 0 and every scan flop takes D, so these
       setup paths carry nothing that is captured. The func-mode constraints
       of both levels declare the setup paths from ``scan_in`` and to
       ``scan_out`` false (at the pair also into ``u_east``'s ``scan_in``),
       with that reason beside them; the hold checks stay, and the shift mode
       times the ports in full.
     - the pair's sign-off (``--only slack``) on round 7's views with these
       constraints: no setup miss in func mode (runs/clean-rebuild.rst);
       round 8's whole run of the block passes ``slack``, ``sdc``,
       ``exceptions`` and ``constrained``, and ``make pair-timing`` on its
       views meets every path between the copies in both modes
       (runs/round-8.rst); round 9 likewise (runs/round-9.rst). The false
       paths make the pair's scan inputs asynchronous to sign-off's
       crossing check in func mode, so the pair's configuration lists them
       with this reason (round 9)
   * - DR-22
     - The drain decodes ``final_entry`` (coarse index 22 or 23) in the zoom
       phase too, where the index is a bin from 0 to 15. The plan's drain
       order (entries 0 to 23 without the zoomed one, then the zoomed entry,
       then bins 0 to 15, 1,440 beats) never returns from the bins to an
       entry, so no legal input makes that term true there, and mutant 100,
       which removes it, leaves every port unchanged.
     - low
     - None: the RTL is frozen and the term is unreachable. Mutant 100 stays
       listed as a survivor with this reason.
     - ``zoom_rate`` (zoomed entry 7) passes with the mutant; every drain
       run checks the 1,440-beat order

Release 1.1 change review
-------------------------

The change plan of release 1.1 (saturation flags, made as a functional ECO on
the release 1.0 block, *Markethill-FXC plan*, section Release 1.1: saturation
flags) was read for faults against the requirements, the plan, the released
specification and RTL, and the sign-off command's notes on ECOs before the
change was made. The plan was corrected for each finding below.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - CR-1
     - One flag for both sets: integration N is clean and the boundary burst
       of N+1 clips. Late updates of N reach the old set for about 300
       cycles after the swap while N+1 fills the new one, and the old set
       drains for up to 6,000 cycles. Software that reads the flag when N's
       drain ends sees 1, marks N as clipped and clears it, so N+1 then
       reads clean.
     - high
     - One flag for each set, set by any clip of an update to that set and
       cleared at the swap that makes the set active. ``STATUS.saturated``
       shows the flag of the set that is draining or was drained last, and
       is final by the cycle in which ``STATUS.drain_busy`` falls.
     - ``saturation`` (patched bench): a clean integration, then one whose
       boundary burst clips; STATUS reads 0 during and at the end of the
       first drain and 1 at the end of the second. Every drain-end read
       polls STATUS until ``drain_busy`` is 0 and checks that same read. An
       RTL assertion checks that no clip reaches a drained set after its
       drain has ended.
   * - CR-2
     - A flag fed by the additions alone: two stations at exponent 15 (shift
       30) give a product that clips, and no lane or bank addition
       overflows, so the flag stays 0 on a clipped result.
     - high
     - Every saturation point of section Numbers is a source: the product
       after its shift (coarse and zoom), each lane addition and each bank
       addition.
     - ``saturation``: one integration for each source alone, the coarse
       product's clip with no addition clipping included; model tests for
       each source. Run against the release 1.0 RTL, every such check
       fails.
   * - CR-3
     - A frozen check that keeps placement with the filler locked leaves no
       site for the new cells; removing filler fails placement unless
       listed; goals fixed from the patch alone are exceeded by the
       router's neighbours, repeaters and hold cells.
     - medium
     - Filler is removed only under new cells; cells moved stays 0; cells
       added and nets rerouted have goals set from the patch with a stated
       allowance. Sign-off's frozen check leaves physical-only cells out
       (seen on the unrouted ECO database: 1,697 removed filler cells count
       neither as removed nor as moved), so ``except`` holds the 115 swept
       cells and the 43 new clock-tree sinks, with their reason.
     - The saturation configuration's ``frozen`` check passes on the
       unrouted ECO database and on the routed one (run 15), and its goals,
       set from the patch before the run, pass there: cells added 1,578 (at
       most 1,725), cells moved 0, nets rerouted 3,740 (at most 4,665)
       (runs/saturation-eco.rst, section Sign-off of run 15)
   * - CR-4
     - A soft clear arrives while a clipping zoomed burst is in the
       read-modify-write pipeline: the banks end empty but the flag reads 1,
       or with the other priority a real clip is lost.
     - medium
     - Reset and soft clear win over a clip, and clips are ignored from the
       soft clear's cycle until ``STATUS.clearing`` falls. No
       write-1-to-clear remains on the flag.
     - ``saturation``: a soft clear about 220 cycles into a clipping zoomed
       burst reads 0 after ``clearing`` falls and after the next clean
       integration; a write of ones to STATUS leaves the flag at 1; a core
       reset in a clipping zoomed burst reads 0 after it.
   * - CR-5
     - The sources are six lanes in the southern band and the banks on the
       north edge, and the status register is over 200 um from the eastern
       banks. A cone copied from a flat resynthesis has no repeaters and a
       threshold swap adds none, so slew, capacitance and setup at SS fail,
       and the new flops' scan paths can need hold cells at FF.
     - medium
     - Each flag is registered next to its adder and the combined flag is
       pipelined to the register file (3 cycles from the clipped write to
       the flag). The ECO may add repeaters and hold cells, counted in its
       goals.
     - Hold at the new inputs is held to the flow's margin with 61 delay
       cells before routing. On the routed ECO database (run 15) the
       saturation configuration's ``slack`` (setup +10.48 ps at SS, hold
       +5.26 ps at FF, both modes) and ``electrical`` (13 of 13) checks pass,
       and the scan shift simulation passes on one copy and on two with
       either copy's clock 30 ps late (runs/saturation-eco.rst)

Thin margins
------------

- With the FFT beside the lanes, a zoomed burst holds the lanes for 204 of its
  304 cycles, so the zoom budget is no longer thin. The FFT itself has 100
  cycles after the burst's last beat is written and the FFT uses 90.
- The row's worst drain (DR-14) leaves 82 cycles of the 6,000 in the row
  bench's worst order (5,918 cycles).
- The longest clock route is about 350 um, about 330 ps of insertion against
  the 350 ps cap, so it is checked at the first clock tree.
