Mutants of fxc and fxc_pair
===========================

``signoff run signoff/fxc.toml --only lock,design,bench,mutants,coverage``
draws 50 mutants of ``fxc`` (30 over all modules, 20 in control logic) and
the same command on ``signoff/fxc_pair.toml`` draws 50 of the pair. Both
draws are the tool's own, at its default seed. A run that fails now ends with
``$fatal`` and exit status 1, and the tool counts that as caught, as it did
the printed BENCH FAIL before.

================ ================ ================= ============ ============
Level            All (bar 26)     Control (bar 14)  Lines        Branches
================ ================ ================= ============ ============
fxc, before      29 of 30         16 of 20          99.9%        98.6%
fxc, now         29 of 30         16 of 20          99.9%        98.6%
fxc_pair, before 27 of 30         17 of 20          99.9%        99.3%
fxc_pair, now    28 of 30         17 of 20          99.9%        99.3%
================ ================ ================= ============ ============

Lines are 864 of 865 at both levels. The line left is the saturation of
``DROPS`` at 65,535. The branches left are that one and the scan bypass of
the reset synchronizer at both levels, and two ``else`` arms of the FFT in
``fxc`` alone (276 and 278 of 280). The bench figures are unchanged:
burst 96, zoom 304, drain 5,762 and stream latency 3 for ``fxc``, stream
latency 6 for the pair.

::

   signoff 1.6d: fxc (block, asap7)
   PASS  bench        15 of 15 items passed, 78 s
   PASS  coverage     3 of 3 items passed, 80 s
   PASS  mutants      2 of 2 items passed, 264 s
   figures: bench_drain_cycles=5762 bench_stream_latency_cycles=3 bench_burst_cycles=96 bench_zoom_burst_cycles=304

   signoff 1.6d: fxc_pair (block, asap7)
   PASS  coverage     3 of 3 items passed, 99 s
   PASS  bench        14 of 14 items passed, 100 s
   PASS  mutants      2 of 2 items passed, 532 s
   18,all,caught,test=pair_core_reset,rtl/fxc_reset_sync.sv:13: u_east.u_core_reset.meta is never reset

Reset synchronizer of u_east
----------------------------

Mutant 18 of the pair leaves the first flop of u_east's core reset
synchronizer without reset, so u_east leaves every core reset one cycle
early. Its stream and chain inputs come from u_west, which is still in
reset then, so the only change at the pair's ports is the end of u_east's
bank clear. The interface is read as fixing that cycle: if ``core_rst_n``
rises in cycle ``n`` the copy works from ``n + 2`` (section Resets), and in
the 256 cycles after core reset owned bursts are dropped and boundaries are
not acted on, so a beat 0 at the copy's stream input in ``n + 2`` to
``n + 257`` is not taken and one in ``n + 258`` is.

The core reset of ``pair_core_reset`` now writes ``INSTANCE`` and sets
``CTRL.enable`` on both ports while the banks are still being cleared (151
cycles after the release), and the script places an unowned boundary burst
with its first beat at the pair's stream input in cycle ``n + 254``. u_east
sees it in ``n + 257``, the last cycle of its clear, so neither copy may swap.
With the mutant u_east swaps and drains 1,440 empty sums, and the run fails
at the first of them. The ``core_reset`` run of ``fxc`` checks the other side
of the same edge: a boundary at ``n + 258`` swaps at once and drains the
empty set. A boundary at ``n + 257`` was tried once there too, and the copy
ignored it.

Survivors
---------

For each survivor, the mutated bench of the sign-off run was rebuilt from a
copy of the bench that also prints every ``chain_out`` beat with its cycle,
every cycle with ``chain_in_ready`` low and every APB answer, and all runs were
repeated with and without the mutant. ``stream_out`` is compared in every
cycle by the bench itself. Only mutant 107 changed anything in these traces.

====== ============================================ ===================================================
Number Mutant                                       Why no test of the specification shows it
====== ============================================ ===================================================
8      fxc: test enable of lane pair 1's operand    The register also loads in cycles without a read,
       register clock gate stuck at 1               but the staging file's read data only changes on a
                                                    read, and every read is followed by a load. The
                                                    lanes take the operand only with ``op_valid``.
90     fxc: ``last_multiply`` of lane 5 stuck at 1  The lane's output register also loads partial
                                                    sums, but the bank takes lane data with
                                                    ``upd_valid``, in the cycle after the right load
                                                    and before the next.
95,    fxc: ``drain_conflict`` of pairs 1 and 2     A second guard. The drain asks for a word only
102    stuck at 0                                   when no pending burst (both records and the
                                                    17-cycle tail) can update it, so a request never
                                                    meets an update of its own word.
100    fxc: the zoom phase's ``pass_last &&         Unreachable, see below.
       zoom_phase`` stuck at 0 in the logic of
       ``final_entry``
17     pair: read enable of u_west's second         Extra reads of the register file. The operand
       staging file stuck at 1                      registers load only the word read in the cycle
                                                    before.
20     pair: reset value of u_west pair 1's         Pair 1 writes zeros to word 0 during every unit
       ``clear_busy`` inverted                      reset. The full clear follows every unit reset at
                                                    once, and ``STATUS.clearing`` reads pair 0. Only
                                                    the invariant assertion that all pairs clear
                                                    together sees it, and mutant runs leave
                                                    assertions out.
94     pair: ``valid_align`` of u_east lane 4 stuck Stray loads of the coarse sum in idle cycles are
       at 1                                         replaced at the next pass's first product, and
                                                    the output register loads only with zoom or last.
99     pair: u_west pair 2 reads bank 0 on every    Reads of the idle bank. The drain data comes from
       drain request                                the bank of the drained set, and the update path
                                                    takes the bank's data before the extra read lands.
107    pair: u_east's pending tail 16 cycles        u_east's first drain request comes one cycle
       instead of 17                                earlier when it waits on the tail of a burst.
                                                    In ``pair_zoom`` and ``pair_config`` the two
                                                    copies' results then interleave one cycle apart
                                                    at the pair's chain output (in ``pair_zoom``
                                                    u_east's first beat of a drain leaves in cycle
                                                    10,858, not 10,859), with every result and its
                                                    order within each copy unchanged.
====== ============================================ ===================================================

For 107 the specification says only that a burst is pending until its last
bank write, and that the drain reads in the cycles left over. By the
scheduler's own count the last write lands at most 15 cycles after the
burst's last raw read (one more spectra read for a zoomed burst, 7 cycles to
the bank update, and at most 7 more to the write). The RTL's tail ends 17
cycles after that read and the mutant's 16, so both wait long enough. A test
that held u_east's first request to its present cycle would check the tail's
spare cycle, not the interface, and none was written.

The tool set aside none of these. Mutants 17 and 99 are of the kind that it
sets aside after its own analysis (reads that no output uses), and that
analysis may not finish on a design of this size. Mutant 8 sits on a clock
gate's test pin, but that pin is driven by ``scan_mode``, and the tool sets
such a mutant aside only for an input that the configuration's
``[[inserted]]`` table holds at 0, which names ``scan_en`` alone.

Mutant 100 of fxc
-----------------

The mutant makes the first branch of the drain's word sequence false only in
the logic of ``final_entry``. ``final_entry`` is set only where the next
coarse index, after the zoomed entry is skipped, reaches 24 or more, so the
index must be 22 or 23. In the zoom phase the index is a bin number and runs
from 0 to 15, and the drain ends after the last pass of bin 15. The mutated
condition therefore never changes ``final_entry`` in a reachable state.
``zoom_rate``, whose zoomed entry is 7, passes with the mutant, which shows
that the bins' own sequence is not touched.

The specification agrees. *Markethill-FXC plan*, section Swap and drain,
sends the coarse sums of entries 0 to 23 without the zoomed entry, then the
zoomed entry's coarse sums, then bins 0 to 15, 24 x 36 + 16 x 36 = 1,440
beats. *Markethill-FXC interface*, section Result chain, gives the same order
and tags bins 0 to 15 in ``[5:0]``. No drain returns from the bins to an
entry, so no test can catch this mutant. It stays listed.

Not checked
-----------

- Other draws than the tool's default seed.
- The tool's proof was not run on the survivors by hand. The reasons above
  come from reading the RTL and from the traces, which cover the eleven runs
  of ``fxc`` and the ten of the pair.
- ``DROPS`` saturating at 65,535 is not reached by any run.
