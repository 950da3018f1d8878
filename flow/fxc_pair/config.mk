# DESIGN
export DESIGN_NAME = fxc_pair
export PLATFORM = asap7
export FXC_ROOT := $(abspath $(dir $(DESIGN_CONFIG))../..)
export VERILOG_FILES = $(addprefix $(FXC_ROOT)/,$(shell python3 -c "import json; print(*json.load(open('$(FXC_ROOT)/designs/fxc_pair.json'))['files'])"))
export SDC_FILE = $(FXC_ROOT)/flow/fxc_pair/fxc_pair.sdc
export ASAP7_USE_VT = LVT SLVT
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib

# SYNTHESIS
# Both copies are the hardened fxc macro, so the top's synthesis keeps them as black boxes.
export CORNER = WC
export SYNTH_HDL_FRONTEND = slang
export SYNTH_BLACKBOXES = fxc
export SYNTH_HIERARCHICAL = 0
export SYNTH_SCRIPT = $(FXC_ROOT)/flow/fxc_pair/synth.tcl
