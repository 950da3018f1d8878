fxc hand-off set and abutment check
===================================

The chip places sixteen copies of ``fxc`` in four rows of four, abutted east
to west. ``make handoff-set`` (mk/handoff.mk) collects what chip integration
needs from the hand-off database (the ``eco`` variant) and the block's views
into one folder, ``HANDOFF_DIR`` (build/handoff by default), and writes a
manifest beside the files. Nothing of the set is committed.

The set
-------

====================== ================================== =======================
File                   Source                             Made by
====================== ================================== =======================
``fxc.gds``            ``6_final.gds`` of the eco variant ``make handoff``
``fxc.lef``            build/views/fxc                    ``make views-lef``
``fxc_ss.lib``         build/views/fxc                    ``make views-lib``
``fxc_tt.lib``         build/views/fxc                    ``make views-lib``
``fxc_ff.lib``         build/views/fxc                    ``make views-lib``
``fxc.v``              build/views/fxc                    ``make views-netlist``
``fxc_physical.v``     ``6_final.odb`` of the eco variant ``make handoff-set``
``fxc.spef``           build/views/fxc                    ``make views-spef``
``fxc.sdc``            build/views/fxc                    ``make views-sdc``
``fxc.pins``           build/views/fxc                    ``make views-pinorder``
``model/fxc_model.py`` repository                         committed source
``tests/gen_cases.py`` repository                         committed source
``manifest.txt``       all of the above                   ``make handoff-set``
====================== ================================== =======================

``fxc.v`` leaves out fill, decap and tap cells (67,760 cells and 8 SRAMs).
``fxc_physical.v`` is written with ``write_verilog -include_pwr_gnd`` and
holds every cell with its supply pins, 60,701 decaps, 40,546 fillers and
4,894 taps besides the logic, for LVS and power work at the chip. The flow
has one extraction corner, since the kit ships a single OpenRCX rule set, so
one ``fxc.spef`` serves SS, TT and FF. The manifest says so, and also that
the SRAM cells are empty in the GDS. The model and the vector generator keep
their relative places, so that the generator finds the model.

The manifest lists every file with its size, its sha256, the make target or
run that made it, and the commit (``git rev-parse HEAD``, with ``-dirty``
when the working tree differs from it). A committed source that differs
from the commit is marked as edited.

``handoff-set`` depends on ``views`` and on the hand-off results
(``6_final.odb``, ``.gds``, ``.spef``, ``.v``). Those have a rule of their
own that runs ``make handoff`` when one of them is missing, so a clean
checkout builds the whole chain through make. An existing database is never
remade by it. The copy, netlist and manifest steps are ``make handoff-pack``,
which repacks existing files only.

Trial on the existing results
-----------------------------

``make -n handoff-set HANDOFF_DIR=build/handoff-dev/set`` listed the views
to be written again (LEF, three Liberty views, netlist, SDC and pin order,
but not the SPEF) and then the packing, with no flow stage. The checkout
leaves the view sources newer than the views built from them, so make
treats every view as stale. With ``FXC_HANDOFF`` pointed at a missing
folder, ``make -n`` started with ``make handoff`` (placement, finishing,
swap ECO, final report and GDS) ahead of the views.

``make handoff-pack HANDOFF_DIR=build/handoff-dev/set`` ran on the existing
files in 4 s, of which 2 s went to the physical netlist::

   fxc hand-off set
   commit    184a17c67ccbd493c791b2d8fd13b0bafa62e7b2-dirty
   database  build/flow/fxc/results/asap7/fxc/eco/6_final.odb

   file                       bytes  sha256    made by
   fxc.gds                100427604  fe908fd0  make handoff, build/flow/fxc/results/asap7/fxc/eco/6_final.gds
   fxc.lef                    93596  3e59470b  make views-lef, build/views/fxc/fxc.lef
   fxc.spef               109862220  51dc46fc  make views-spef, build/views/fxc/fxc.spef
   tests/gen_cases.py         57455  e1b63870  repository tests/gen_cases.py, edited after the commit
   fxc_physical.v          17988031  2bd2a789  make handoff-set, write_verilog -include_pwr_gnd of ...

(checksums cut to eight digits here). The manifest names the commit at
packing. The views and the database of this trial were built before the
lockup-latch commit, so here the commit does not tell where the files came
from. A full ``make handoff-set`` first brings the views up to date.

Abutment check
--------------

``scripts/check_abutment.py`` places one LEF twice, or two LEFs, west copy
and east copy, with the east copy's origin at the west copy's width, as a
row abuts them. Every seam pin of *Markethill-FXC interface*, section Ports,
must meet its partner: ``stream_out_*`` with ``stream_in_*`` on M4,
``chain_out_valid``, ``_tag`` and ``_data`` with their ``chain_in_`` twins on
M6, and ``chain_in_ready`` of the east copy with ``chain_out_ready`` of the
west copy. A pair must have opposite directions, the same layer and the same
offset, and its shapes must share an edge across the seam. A pin missing on
either side, any other pin on a seam edge, an unreadable file, a LEF without
signal pins and an ORIGIN other than zero fail. With ``--pins`` it also
compares the pin-order file with the LEF: edge, direction, layer, centre
within 1 nm, order along each edge, and no pin missing or added.

``make check-abutment`` on the views of the eco variant::

   build/views/fxc/fxc.lef (west), placed twice: 237.6 x 153.36 um, east copy at x = 237.6 um
     145 seam pairs on M4 meet at the same offset
     82 seam pairs on M6 meet at the same offset
     build/views/fxc/fxc.pins: 559 pins compared with the LEF
   PASS abutment: 227 seam pairs meet their partners, pin order agrees with the LEF

``make abutment-negative`` (tests/own/abutment_moved_pin.py) first requires
the check to pass on the unedited views, then edits temporary copies:

========================================= ===================================================================
Bad input                                 What the check printed (exit 1 in every case)
========================================= ===================================================================
``stream_in_data[5]`` one M4 track north  stream_out_data[5] of the west copy sits at y 25.392 to 25.416 um
                                          and stream_in_data[5] of the east copy at 25.440 to 25.464 um
``chain_out_tag[3]`` on M5                chain_out_tag[3] is on M5 and chain_in_tag[3] on M6, expected M6
``stream_out_head[2]`` removed            stream_out_head[2] is missing from the west copy, so its partner is
                                          unmatched
``scan_en`` on the west edge              scan_en of the east copy sits on the seam without a partner
no pins                                   fxc has no signal pins
missing LEF                               cannot read ...
LEF that is not text                      cannot read ...
pin-order row of ``chain_in_valid`` moved chain_in_valid is at (0.035, 27.264) um in ... and at (0.035,
                                          27.216) um in the LEF
========================================= ===================================================================

Both targets were run with ``-o`` on the LEF and the pin-order file, so that
make did not write the views again.

Faults of the own checks
------------------------

signoff/fxc.faults.toml holds one ``[[fault]]`` for each own check. Each
plants a bad input in sign-off's copy (a patch of the RTL, or a script under
tests/faults that edits a built file), runs the check's make target, and
names the text that the check prints on failure. The file is not included
by signoff/fxc.toml yet. It ran with a scratch configuration in the build
folder (signoff/fxc.toml with both included files and the name ``fxc``)::

   signoff run build/handoff-dev/fxc-faults.toml --only faults -j 2 -v --out build/signoff/hoff-1

It took 677 s and caught 8 of 10:

========================== ============================================ ========================== ======
Fault                      Bad input                                    Check                      Caught
========================== ============================================ ========================== ======
scan_record_swapped        flops 700 and 701 of chain 3 swapped in the  ``make scan-sim``          no
                           chain record
four_state_valid_reset     ``chain_out_valid`` without its reset value  ``make four-state``        yes
clock_register_moved       ``stream_out_valid``'s register on the clock ``make check-clock``       yes
                           root (tests/own/moved_flop.tcl)
utilization_srams_removed  start database without both staging SRAMs    ``make check-utilization`` yes
                           and one bank
slvt_share_raised          two of every five LVT cells made SLVT        ``make check-slvt``        yes
stream_latency_two_stages  stream pipe without its middle stage         ``make check-latency``     yes
flat_timing_spef_cut       block SPEF without every other net           ``make flat-timing``       no
liberty_setup_arc_moved    SS setup arc of ``stream_in_valid`` +20 ps   ``make check-liberty``     yes
floorplan_stream_pin_moved ``stream_out_data[5]`` one M4 track north in ``make check-floorplan``   yes
                           the placed database
abutment_pin_moved         ``stream_in_data[5]`` one M4 track north in  ``make check-abutment``    yes
                           the LEF
========================== ============================================ ========================== ======

The two misses fail on the clean copy, so sign-off reports them as errors:

- ``make scan-sim`` stops with "FAIL: chain 0 record is incomplete". The
  committed scan shift script now expects a lockup line for each chain, and
  the chain record of the hand-off predates the lockup latches. The script
  of the commit before them, run by hand on the same swapped record and the
  eco database, failed as intended: "FAIL chain 3: 1538 flops, 0 of 259 bits
  wrong at scan_out[3], 2 flops off the record".
- ``make flat-timing`` fails on the hand-off itself: hold -3.5 ps at FF with
  ``u_west`` early. Run by hand at SS alone, the cut SPEF gave "FAIL: SS:
  67552 loaded drivers have no parasitics".

The Liberty fault compares the SS corner alone (``FXC_VIEWS_CORNERS=ss``),
where the arc is planted, and its build writes the SS views again first,
because the stale views would otherwise be rewritten over the planted arc.
A clean SS comparison took about 3.3 minutes.

Not run
-------

- ``make handoff-set`` itself, and the build of the set from a clean
  checkout (flow, swap ECO, views). Only ``make -n`` and
  ``make handoff-pack`` were run.
- Apart from an import of the vector generator with its model, no tool read
  the set back. The physical netlist was counted, not simulated or compared
  by LVS.
- The faults were not run through signoff/fxc.toml, which does not include
  them yet.
