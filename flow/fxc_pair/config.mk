# DESIGN
export DESIGN_NAME = fxc_pair
export PLATFORM = asap7
export FXC_ROOT := $(abspath $(dir $(DESIGN_CONFIG))../..)
export VERILOG_FILES = $(addprefix $(FXC_ROOT)/,$(shell python3 -c "import json; print(*json.load(open('$(FXC_ROOT)/designs/fxc_pair.json'))['files'])"))
export SDC_FILE = $(FXC_ROOT)/flow/fxc_pair/fxc_pair.sdc
export ASAP7_USE_VT = LVT SLVT

# HARDENED COPIES
# The copies are the fxc macro, read from its abstract and one Liberty view a corner.
export FXC_VIEWS ?= $(FXC_ROOT)/build/views/fxc
export FXC_GDS ?= $(FXC_ROOT)/build/flow/fxc/results/asap7/fxc/base/6_final.gds
export ADDITIONAL_LEFS = $(FXC_VIEWS)/fxc.lef
# The SRAMs inside the copies have no layout, so their cells stay empty in the merged GDS.
ifeq ($(FXC_GDS),)
export GDS_ALLOW_EMPTY = fxc$$|fake.*
else
export ADDITIONAL_GDS = $(FXC_GDS)
export GDS_ALLOW_EMPTY = fake.*
endif

# Setup is repaired at SS and hold at FF.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(FXC_VIEWS)/fxc_ss.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(FXC_VIEWS)/fxc_ff.lib

# SYNTHESIS
# Both copies are the hardened fxc macro, so the top's synthesis keeps them as black boxes. The
# RTL reader still elaborates the copies' SRAMs, which need their Liberty cells.
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export CORNER = WC
export SYNTH_HDL_FRONTEND = slang
export SYNTH_BLACKBOXES = fxc
export SYNTH_HIERARCHICAL = 0
export SYNTH_SCRIPT = $(FXC_ROOT)/flow/fxc_pair/synth.tcl

# FLOORPLAN
# The copies abut in the middle. The west and east margins hold the stream and chain buffers, the
# north margin the APB, scan and reset buffers and the scan link, the south margin the clock root.
# Margins are whole multiples of 1.728 um in x and 8.64 um in y, so that the copies' pins stay on
# the top's tracks and the copies on its sites and rows.
export FXC_WEST_ORIGIN = 12.096 8.64
export DIE_AREA = 0 0 499.392 172.8
export CORE_AREA = 0.54 0.54 498.852 172.26
export FOOTPRINT_TCL = $(FXC_ROOT)/flow/fxc_pair/pins.tcl
export PRE_FLOORPLAN_TCL = $(FXC_ROOT)/flow/fxc_pair/floorplan_pre.tcl
export POST_FLOORPLAN_TCL = $(FXC_ROOT)/flow/fxc_pair/floorplan_done.tcl
export MACRO_PLACEMENT_TCL = $(FXC_ROOT)/flow/fxc_pair/macros.tcl
export MACRO_PLACE_HALO = 1 1
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1

# POWER
# Straps as width, spacing, pitch and offset in um.
export PDN_TCL = $(FXC_ROOT)/flow/fxc_pair/pdn.tcl
# M5 to M7 continue the copies' pattern from their origin, M8 and M9 are the chip grid.
export FXC_PAIR_M5_STRAPS = 0.12 0.072 2.7 2.136
export FXC_PAIR_M6_STRAPS = 0.288 0.096 5.4 5.373
export FXC_PAIR_M7_STRAPS = 0.544 4.856 10.8 3.836
export FXC_PAIR_M8_STRAPS = 1.6 3.8 10.8 2.7
export FXC_PAIR_M9_STRAPS = 1.6 3.8 10.8 2.7
export FXC_BUMP_PITCH = 32.4
export FXC_BUMP_SIZE = 16
# The top's drop budget, and the block's own worst drop from its latest sign-off run, which the
# drop script at the bump array adds to the chip grid's.
export FXC_PAIR_DROP_LIMIT = 1.2
export FXC_BLOCK_DROP_PCT = 0.56

# PLACEMENT
# Synthesis has put a BUFx4 on every port already, and timing-driven placement would start by
# removing every buffer.
export DONT_BUFFER_PORTS = 1
export GPL_TIMING_DRIVEN = 0
export PLACE_DENSITY = 0.45

# CLOCK TREE
export SKIP_CTS_REPAIR_TIMING = 1
export SKIP_BUFFER_REMOVAL = 1
export POST_CTS_TCL = $(FXC_ROOT)/flow/fxc_pair/cts_post.tcl
export FXC_PAIR_SDC = $(SDC_FILE)
export HOLD_SLACK_MARGIN = 5
export FXC_PAIR_REPAIR_HOLD ?= 0

# GLOBAL ROUTE
# Its repair would meet the same input hold and stop at the buffer cap.
export SKIP_INCREMENTAL_REPAIR = 1

# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# FINISH
export PRE_FINAL_REPORT_TCL = $(FXC_ROOT)/flow/fxc_pair/final_pre.tcl
