# PHYSICAL FLOW OF THE PAIR
# FXC_VIEWS holds fxc.lef and fxc_ss, fxc_tt and fxc_ff.lib of the hardened copy. An empty FXC_GDS
# runs the top without the copies' layout, for work on stand-in views.
NUM_CORES ?= 8
FLOW_HOME ?= /opt/orfs/flow
FXC_VIEWS ?= build/views/fxc
FXC_GDS ?= $(FXC_HANDOFF)/6_final.gds
PAIR_WORK ?= build/flow/fxc_pair
PAIR_RESULTS = $(PAIR_WORK)/results/asap7/fxc_pair/base

PAIR_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/fxc_pair/config.mk \
	WORK_HOME=$(abspath $(PAIR_WORK)) \
	NUM_CORES=$(NUM_CORES) \
	FXC_VIEWS=$(abspath $(FXC_VIEWS)) \
	FXC_GDS=$(if $(FXC_GDS),$(abspath $(FXC_GDS)))

.PHONY: pair-flow pair-clean pair-timing pair-ir
pair-flow:
	$(PAIR_FLOW) finish

pair-clean:
	rm -rf $(PAIR_WORK)

# Timing of the routed pair with each copy's clock 30 ps late in turn, one corner a session.
pair-timing:
	for corner in slow fast; do \
		$(PAIR_FLOW) run FXC_PAIR_CORNER=$$corner RUN_SCRIPT=$(CURDIR)/flow/fxc_pair/clock_sign.tcl \
			RUN_LOG_NAME_STEM=clock_sign_$$corner || exit 1; \
	done

# Static drop at the bump array, with both copies at the bank row's peak density.
pair-ir:
	$(PAIR_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/fxc_pair/bump_ir.tcl RUN_LOG_NAME_STEM=bump_ir

# STAND-IN VIEWS
# Until fxc is routed, its views are written from the database of its clock tree run.
PAIR_DEV ?= build/pair-dev
FXC_STAND_IN_ODB ?= build/flow/fxc/results/asap7/fxc/base/4_cts.odb
FXC_LIB_LIST = $(MAKE) -s --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/fxc/config.mk WORK_HOME=$(abspath $(PAIR_DEV)) print-$(1)_NLDM_LIB_FILES

.PHONY: pair-dev-views
pair-dev-views:
	mkdir -p $(PAIR_DEV)/views
	for corner in ss:WC tt:TC ff:BC; do \
		name=$${corner%%:*}; \
		libs="$$($(call FXC_LIB_LIST,$${corner##*:}) | sed 's/^[A-Z_]*: //') \
			$(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib \
			$(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib"; \
		FXC_ROOT=$(CURDIR) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 FXC_VIEW_CORNER=$$name \
		FXC_VIEW_DIR=$(abspath $(PAIR_DEV))/views FXC_VIEW_ODB=$(abspath $(FXC_STAND_IN_ODB)) \
		FXC_VIEW_LIBS="$$libs" FXC_VIEW_LEF=$$([ $$name = ss ] && echo 1 || echo 0) \
		openroad -no_init -threads $(NUM_CORES) -exit $(CURDIR)/flow/fxc_pair/block_views.tcl \
			> $(PAIR_DEV)/views/$$name.log 2>&1 || { tail -20 $(PAIR_DEV)/views/$$name.log; exit 1; }; \
	done
