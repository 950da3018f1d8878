Four-state simulation of fxc
============================

``fxc`` was simulated in Icarus from an unknown start, once on the RTL and
once on the placed netlist, to show that no control output is unknown after reset
(DR-1). ``make four-state`` runs ``scripts/four_state.py``, which builds the
testbench ``tests/four_state/fxc_x_tb.sv`` against both and prints one line
per run.

The bench leaves every flop and memory at its Icarus default of X. Both
resets are held low for 80 core_clk cycles with core_clk at 1 ns and apb_clk
at 10 ns (offset by 0.25 ns, so that no edges meet). ``scan_mode`` and
``scan_en`` are held at 0. From the cycle at which *Markethill-FXC interface*,
section Resets, says a port works (``n + 2`` after ``core_rst_n`` rises in
core_clk, ``n + 2`` after ``apb_rst_n`` rises in apb_clk), every cycle is
checked as follows:

- ``stream_out_valid``, ``chain_out_valid`` and ``chain_in_ready`` are 0 or 1.
- ``apb_pready`` and ``apb_pslverr`` are 0 or 1.
- Head, tag and data have no X or Z bit while their valid is 1, and
  ``apb_prdata`` has none while ``apb_pready`` is 1 on a read.
- ``stream_out`` equals ``stream_in`` of 3 cycles before, and every
  ``chain_out`` beat is the next upstream beat taken on ``chain_in``.

The traffic is 169 stream beats (the first in cycle ``n + 2``), 450 chain
beats offered with random gaps while ``chain_out_ready`` toggles at random,
APB reads of ``ID`` and ``STATUS``, a write and two reads of ``INSTANCE``,
and a soft clear with the stream and chain running through it. A watchdog ends
the bench at 20 us.

RTL and netlist
---------------

The RTL run reads the files that the design description lists, the SRAM
models in ``sim/``, and a behavioural clock gate written here
(``tests/four_state/icg_model.v``, a latch open while CLK is low that passes
ENA or SE, ANDed with CLK).

Icarus 13 could not read three constructs of the first RTL: a conditional on
the genvar in a port of ``u_accum`` (``fxc.sv``), two variable selects in a
row on a packed array (``fxc_drain.sv``), and a ``return`` inside the nested
loops of ``station_a`` and ``station_b`` (``fxc_pkg.sv``), which crashed vvp.
The RTL now writes each as an equivalent that every tool reads (a zero slot for
the missing odd lane, a select on ``read_ptr`` then on the lane, and the match
kept in a variable), and the check simulates the RTL as written. The fxc bench
still passes all eleven runs on it.

The netlist run writes the netlist from ``3_place.odb`` with OpenROAD and
takes the cell models from the TT Liberty through Yosys ``read_liberty``, as
the scan shift simulation does. The clock gate model and the SRAM models are
the ones that the RTL run uses. The netlist holds 64,245 cells besides the
4,894 taps, with 156 ICGx1 clock gates and 4 DFFASRHQNx1 synchronizer flops.
It is read without changes.

Icarus reported ``$isunknown({stream_out_head, stream_out_data})`` as 1 on the
netlist while each part gave 0 and the printed value had no X or Z bit. The
bench therefore tests every vector on its own.

Results
-------

======= =========== ============ =========== ========== ======
Run     Core cycles Stream beats Chain beats Time       Result
======= =========== ============ =========== ========== ======
RTL     1,061       169          450         about 1 s  PASS
Netlist 1,061       169          450         about 31 s PASS
======= =========== ============ =========== ========== ======

The netlist time is about 15 s of compiling and 13 s of simulation on one
core, with the netlist and cell models written in the rest.

::

   PASS RTL from rtl: fxc four-state, 1061 core cycles, 169 stream beats, 450 chain beats, no unknown output
   PASS netlist build/flow/fxc/results/asap7/fxc/base/3_place.odb: fxc four-state, 1061 core cycles, 169 stream beats, 450 chain beats, no unknown output
   PASS: 2 runs

Bad inputs
----------

Each bad input was an edited copy under the build folder.

- Valid without reset: the RTL with ``out_valid <= 1'b0`` removed from the
  reset branch of ``fxc_chain_pipe.sv``, passed with ``--rtl`` and
  ``--runs rtl``. The chain output valid then holds X until
  ``chain_out_ready`` is high.
- Open valid flop: the netlist with the D pin of ``stream_out_valid$_SDFF_PN0_``
  left unconnected, passed with ``--netlist`` and ``--runs netlist``.
- Open data flop: the same for ``stream_out_data[5]$_DFF_P_``.
- Missing inputs: a database path and an RTL folder that do not exist.

Every run exited with 1.

==================== ===================================================================
Bad input            What it printed
==================== ===================================================================
Valid without reset  ERROR at 82.5 ns: chain_out_valid is x in core cycle 82;
                     FAIL RTL from build/four_state/bad: exit 1, 2 error lines,
                     FAIL: fxc four-state, 2 errors
Open valid flop      ERROR at 82.5 ns: stream_out_valid is x in core cycle 82;
                     FAIL: fxc four-state, 1956 errors
Open data flop       ERROR at 85.5 ns: stream_out head or data unknown in core cycle 85;
                     FAIL: fxc four-state, 338 errors
Missing database     FAIL: /nonexistent.odb is missing
Missing RTL          FAIL: /nonexistent/fxc_pkg.sv is missing
==================== ===================================================================

Core reset was released in cycle 80, so cycle 82 is the first cycle checked.

Global-route netlist of round 3
-------------------------------

``make four-state FXC_SIM_ODB=.../5_1_grt.odb`` repeated both runs, the
netlist one on the globally routed database of clock-tree round 3 with its
clock tree, SRAM clock buffers and hold buffers::

   PASS RTL from rtl: fxc four-state, 1061 core cycles, 169 stream beats, 450 chain beats, no unknown output
   PASS netlist build/flow/fxc/results/asap7/fxc/base/5_1_grt.odb: fxc four-state, 1061 core cycles, 169 stream beats, 450 chain beats, no unknown output
   PASS: 2 runs

Detail-routed netlist
---------------------

``make four-state`` on the detail-routed database of round 4::

   PASS netlist .../base/6_final.odb: fxc four-state, 1061 core cycles, 169 stream beats, 450 chain beats, no unknown output
   PASS: 2 runs

Not checked
-----------

- Delays. Both runs have zero delay, so an X that only a glitch or a late
  clock would bring in is not seen.
- The outputs while a reset is low and in the two cycles after, and
  ``scan_mode`` = 1.
- Own results on the chain. The table is empty, so no burst is owned and no
  drain runs.
