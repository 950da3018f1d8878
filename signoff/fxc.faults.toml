# FAULTS OF THE OWN CHECKS
# Each fault plants a bad input in sign-off's copy of the project and its build, and runs one own
# check there, which must fail with the text under says while it passes on a clean copy. Builds and
# commands name every file relative to the project's root, so they touch the copy only.
# needs lists the large built files that a copy would otherwise lack.

# SCAN SHIFT
[[fault]]
name = "scan_record_swapped"
build = "python3 tests/faults/swap_chain_flops.py build/flow/fxc/results/asap7/fxc/base/scan_chains.txt 3 700"
command = "make scan-sim FXC_SIM_ODB=build/flow/fxc/results/asap7/fxc/eco/6_final.odb"
says = "FAIL chain 3:"
needs = ["build/flow/fxc/results/asap7/fxc/eco/6_final.odb"]

# FOUR-STATE SIMULATION
[[fault]]
name = "four_state_valid_reset"
patch = "tests/faults/chain_valid_reset.patch"
command = "make four-state FXC_SIM_ODB=build/flow/fxc/results/asap7/fxc/eco/6_final.odb"
says = "chain_out_valid is x in core cycle"
needs = ["build/flow/fxc/results/asap7/fxc/eco/6_final.odb"]

# CLOCK INSERTION AND SKEW
# The moved database is made from the clock-tree database, since the routed one has no room for
# the register beside the clock pin.
[[fault]]
name = "clock_register_moved"
build = "sh tests/faults/clock_register_moved.sh"
command = "make check-clock"
says = "port registers outside"
needs = ["build/flow/fxc/results/asap7/fxc/base/4_cts.odb", "build/flow/fxc/results/asap7/fxc/eco/6_final.odb",
         "build/flow/fxc/results/asap7/fxc/eco/6_final.spef"]

# UTILIZATION
[[fault]]
name = "utilization_srams_removed"
build = "openroad -python -exit tests/faults/remove_srams.py build/flow/fxc/results/asap7/fxc/base/2_floorplan.odb"
command = "make check-utilization"
says = "FAIL utilization: utilization at the start"
needs = ["build/flow/fxc/results/asap7/fxc/base/2_floorplan.odb", "build/flow/fxc/results/asap7/fxc/eco/6_final.odb"]

# SLVT SHARE
[[fault]]
name = "slvt_share_raised"
build = "openroad -python -exit tests/faults/slvt_swap.py build/flow/fxc/results/asap7/fxc/eco/6_final.odb"
command = "make check-slvt"
says = "are SLVT, limit 35%"
needs = ["build/flow/fxc/results/asap7/fxc/eco/6_final.odb"]

# STREAM LATENCY
[[fault]]
name = "stream_latency_two_stages"
patch = "tests/faults/stream_two_stages.patch"
command = "make check-latency"
says = "FAIL: u_west takes 2 to 2 cycles"

# FLAT TIMING OF THE PAIR
[[fault]]
name = "flat_timing_spef_cut"
build = "python3 tests/faults/cut_spef.py build/flow/fxc/results/asap7/fxc/eco/6_final.spef"
command = "make flat-timing"
says = "loaded drivers have no parasitics"
needs = ["build/flow/fxc/results/asap7/fxc/eco/6_final.v", "build/flow/fxc/results/asap7/fxc/eco/6_final.spef",
         "build/flow/fxc_pair/results/asap7/fxc_pair/base/6_final.v",
         "build/flow/fxc_pair/results/asap7/fxc_pair/base/6_final.spef"]

# LIBERTY AGAINST STA
# The views are remade first, because a checkout leaves their sources newer than the built views
# and check-liberty would otherwise write the Liberty again over the planted arc. The arc is planted
# in the SS model, so only that corner is remade and compared.
[[fault]]
name = "liberty_setup_arc_moved"
build = "make views-lib views-netlist FXC_VIEWS_CORNERS=ss && python3 tests/faults/move_liberty_arc.py build/views/fxc/fxc_ss.lib stream_in_valid 20"
command = "make check-liberty FXC_VIEWS_CORNERS=ss"
says = "setup of stream_in_valid (rise) to core_clk (rise): Liberty"
needs = ["build/flow/fxc/results/asap7/fxc/eco/6_final.odb", "build/flow/fxc/results/asap7/fxc/eco/6_final.spef",
         "build/flow/fxc/results/asap7/fxc/eco/6_final.v", "build/views/fxc/fxc.spef", "build/views/fxc/fxc.v"]

# FLOORPLAN
[[fault]]
name = "floorplan_stream_pin_moved"
build = "openroad -python -exit tests/faults/move_port.py build/flow/fxc/results/asap7/fxc/base/3_place.odb 'stream_out_data[5]'"
command = "make check-floorplan"
says = "stream_in_data[5] and stream_out_data[5] sit at"
needs = ["build/flow/fxc/results/asap7/fxc/base/3_place.odb"]

# ABUTMENT OF TWO COPIES
[[fault]]
name = "abutment_pin_moved"
build = "python3 tests/faults/move_lef_pin.py build/views/fxc/fxc.lef 'stream_in_data[5]' 0.048"
command = "make check-abutment"
says = "stream_out_data[5] of the west copy sits at y"
needs = ["build/flow/fxc/results/asap7/fxc/eco/6_final.odb"]
