Mutants of fxc
==============

``signoff run signoff/fxc.toml --only mutants,coverage`` drew 50 mutants
(30 over all modules, 20 in control logic). With the channel-sharing case
added to the ``config`` run, 45 are caught: 28 of 30 and 17 of 20, against
bars of 26 and 14. Coverage over all eleven runs is 99.9% of lines and 98.6%
of branches.

::

   PASS  coverage     3 of 3 items passed, 33 s
   PASS  mutants      2 of 2 items passed, 141 s

Survivors
---------

Mutant 23 (the ingest's zoom match for a channel held by two entries) was
caught once the ``config`` case gave entries 22 and 23 one channel and zoomed
each in turn. The first failing result is bin 0 of the zoomed entry, which
the mutant leaves at zero.

Five survive. For each, the mutated signal was traced through every run of the
bench with probes outside the repository, and no legal stimulus was found that
shows the change at the ports. They stay listed as weaknesses of the bench,
not of the design.

====== ================================================ ==========================================
Number Mutant                                           Why no port shows it
====== ================================================ ==========================================
8      Test enable of one operand register's clock      The register then also loads when no read
       gate stuck at 1                                  returned data. The lanes use it only in the
                                                        cycle after a read, when both load the same
                                                        word.
90     ``last_multiply`` of lane 5 stuck at 1           The lane output then also loads on
                                                        intermediate products, but the bank takes
                                                        lane data only with its update valid, one
                                                        cycle after the correct load.
95,    ``drain_conflict`` of pairs 1 and 2 stuck at 0   The drain reads a word only when no pending
102                                                     burst can update it, so a drain request
                                                        never meets an update to its own word.
                                                        The check is a second guard.
100    Drain's ``final_entry`` condition in the zoom    In the zoom phase the index runs only from
       phase stuck at 0                                 0 to 15, so the condition is never true.
====== ================================================ ==========================================

Not checked: whether the mutant draw at another seed would leave other
survivors.

Mutants of fxc_pair
-------------------

The pair's own draw (``signoff run signoff/fxc_pair.toml --only
mutants,coverage``) caught 21 of 30 with the first two-run bench. With the ten
runs of ``fxc_pair_tb`` it catches 27 of 30 and 17 of 20, with 99.9% of lines
and 99.3% of branches. The six survivors, each traced through the runs:

============================================ ==========================================
Mutant                                       Why no port shows it
============================================ ==========================================
Staging read enable stuck at 1               The operand register loads only the word
                                             read in the cycle before, so extra reads
                                             change nothing.
u_east's reset synchronizer first stage      u_east leaves reset one cycle early while
never reset                                  all its inputs still come from u_west in
                                             reset; only the end of its 256-cycle clear
                                             moves by a cycle.
Reset value of one bank pair's               The full clear follows at once, and the
``clear_busy`` inverted                      status and drain use pair 0's signals.
Lane ``valid_align`` stuck at 1              Stray loads are overwritten before the
                                             next bank update; ``out_valid`` feeds only
                                             an assertion.
Drain read stuck on bank 0                   It adds reads of the idle bank; the drain
                                             data comes from the other one.
Scheduler tail one cycle shorter             The bank's own address checks guard the
                                             last word, so only the drain's first
                                             request can move by a cycle.
============================================ ==========================================
