# DESIGN
export DESIGN_NAME = fxc
export PLATFORM = asap7
export FXC_ROOT := $(abspath $(dir $(DESIGN_CONFIG))../..)
# The RTL list is the one that sign-off reads. FXC_RTL_DIR points the flow at another folder.
ifeq ($(FXC_RTL_DIR),)
export VERILOG_FILES = $(addprefix $(FXC_ROOT)/,$(shell python3 -c "import json; print(*json.load(open('$(FXC_ROOT)/designs/fxc.json'))['files'])"))
else
export VERILOG_FILES = $(sort $(wildcard $(FXC_RTL_DIR)/*.sv))
endif
export SDC_FILE = $(FXC_ROOT)/flow/fxc/fxc.sdc
export ASAP7_USE_VT = LVT SLVT

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib

# Setup is repaired at SS and hold at FF, each with the SRAMs' typical view.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# SYNTHESIS
export CORNER = WC
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT = $(FXC_ROOT)/flow/fxc/synth.tcl
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_CLOCK_PERIOD_IN_PS = 1000
export FXC_CLOCKGATE_MIN_FLOPS = 8

# FLOORPLAN
# The scan netlist of LANES = 6 holds 9,600 um2 of cells and 8,895 um2 of SRAM, so 53% needs
# 34,900 um2 of core. The width is 22 pitches of the M7 straps. The height is a whole number of
# rows that also puts the banks, flush with the north core edge, on the M4 tracks.
export DIE_AREA = 0 0 237.6 153.36
export CORE_AREA = 1.08 2.16 236.52 151.2
export FOOTPRINT_TCL = $(FXC_ROOT)/flow/fxc/pins.tcl
export FXC_STREAM_PIN_START = 19
export FXC_CHAIN_PIN_START = 25
export FXC_NORTH_PIN_START = 3
export POST_FLOORPLAN_TCL = $(FXC_ROOT)/flow/fxc/floorplan_done.tcl

export MACRO_PLACEMENT_TCL = $(FXC_ROOT)/flow/fxc/macros.tcl
export POST_MACRO_PLACE_TCL = $(FXC_ROOT)/flow/fxc/macro_check.tcl
export FXC_BANK_CHANNEL = 18
# Each staging register file stands under a VDD and a VSS M7 strap (1.19 and 6.59 um from its west
# edge), which its own grid joins.
export FXC_STAGING_X = 49.14
export FXC_STAGING_CHANNEL = 13.24
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2

# Straps as width, spacing, pitch and offset in um. The pins keep clear of the M5 and M6 straps.
export PDN_TCL = $(FXC_ROOT)/flow/fxc/pdn.tcl
export POST_PDN_TCL = $(FXC_ROOT)/flow/fxc/pdn_check.tcl
export FXC_M5_STRAPS = 0.12 0.072 2.7 0.3
export FXC_M6_STRAPS = 0.288 0.096 5.4 0.513
export FXC_M7_STRAPS = 0.544 4.856 10.8 2.0
# Over each staging register file, as width, spacing, pitch and offset from its edge.
export FXC_STAGING_M5_STRAPS = 0.12 0.072 0.864 0.6
export FXC_STAGING_M6_STRAPS = 0.288 0.096 1.536 0.6

# PLACEMENT
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FXC_ROOT)/flow/fxc/scan_stitch.tcl
export PRE_RESIZE_TCL = $(FXC_ROOT)/flow/fxc/lockup_release.tcl
export POST_DETAIL_PLACE_TCL = $(FXC_ROOT)/flow/fxc/place_check.tcl

# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# CLOCK TREE
export PRE_CTS_TCL = $(FXC_ROOT)/flow/fxc/cts_pre.tcl
export POST_CTS_TCL = $(FXC_ROOT)/flow/fxc/cts_post.tcl
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -apply_ndr half \
	-root_buf BUFx16f_ASAP7_75t_SL -buf_list BUFx16f_ASAP7_75t_SL -sink_clustering_size 24 -sink_clustering_max_diameter 45
# Timing is repaired in the post-tree hook, after the port registers' window is set and the SDC is read again.
export SKIP_CTS_REPAIR_TIMING = 1
export FXC_TREE_SDC = $(SDC_FILE)
# Margins of the repairs after the tree and on global routes (setup and hold in ps, slew and
# capacitance in percent of the limits). On round 6, endpoints near their limit on global routes
# lost up to 10.3 ps of hold and 30.5 ps of setup once routed (runs/extraction-gap.rst); 55 pins
# of round 4 passed the slew limit between the global-route repair and sign-off, and in round 8
# 29 scan_en pins of one branch ended up to 12.5 ps over the 320 ps limit once routed.
export FXC_HOLD_MARGIN = 11
export FXC_SETUP_MARGIN = 31
export FXC_SLEW_MARGIN = 35
export FXC_CAP_MARGIN = 20
# Ports are repaired against minimum delays this much tighter (ps), on top of the hold margin.
# Routing took up to 17.2 ps of hold from the port paths at FF in round 6.
export FXC_PORT_HOLD_MARGIN = 10
export FXC_PORT_INSERTION = 250 350
export FXC_MAX_INSERTION = 350
export FXC_MAX_SKEW = 80
# The SRAM clock pins lead the registers' median arrival at SS by this much (ps).
export FXC_SRAM_CLOCK_LEAD = 100

# GLOBAL ROUTE
export POST_GLOBAL_ROUTE_TCL = $(FXC_ROOT)/flow/fxc/grt_check.tcl
export PRE_GLOBAL_ROUTE_TCL = $(FXC_ROOT)/flow/fxc/grt_pre.tcl
export FXC_HOLD_ITERATIONS = 600
# Global-route capacity withheld on each layer, in place of the platform's 0.25 on every layer.
export FXC_GRT_ADJUSTMENTS = M2 0.5 M3 0.45 M4 0.3 M5 0.15 M6 0.2 M7 0.15

# FINISHING
# The SRAM models have an abstract and no layout, so their cells stay empty in the GDS.
export GDS_ALLOW_EMPTY = fake.*
