# VIEWS OF FXC
# FXC_VIEWS_SPEF = placement takes the placement estimate of an unrouted database instead of a SPEF.
FXC_VIEWS_SOURCE ?= $(FXC_HANDOFF)
FXC_VIEWS_ODB ?= $(FXC_VIEWS_SOURCE)/6_final.odb
FXC_VIEWS_SPEF ?= $(FXC_VIEWS_SOURCE)/6_final.spef
FXC_VIEWS_DIR ?= build/views/fxc
FXC_VIEWS_WORK ?= build/views/work
FXC_VIEWS_CORNERS = ss tt ff
FXC_VIEWS_SIGNED_SDC = constraints/fxc_func.sdc constraints/fxc_clocks.sdc constraints/fxc_ports.sdc
FXC_VIEWS_SDC_CORNER ?= ss
FXC_VIEWS_THREADS ?= 2
FXC_VIEWS_LAUNCH ?=

FXC_VIEWS_LIBERTY = $(foreach corner,$(FXC_VIEWS_CORNERS),$(FXC_VIEWS_DIR)/fxc_$(corner).lib)
FXC_VIEWS_SPEF_INPUT = $(filter-out placement,$(FXC_VIEWS_SPEF))
FXC_VIEWS_OPENROAD = FXC_ROOT=$(CURDIR) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 TMPDIR=/tmp \
	FXC_VIEWS_ODB=$(abspath $(FXC_VIEWS_ODB)) FXC_VIEWS_SPEF=$(abspath $(FXC_VIEWS_DIR)/fxc.spef) \
	$(FXC_VIEWS_LAUNCH) openroad -threads $(FXC_VIEWS_THREADS) -no_init -no_splash -exit

.PHONY: views views-lef views-lib views-netlist views-spef views-sdc views-pinorder check-liberty test-views
views: views-lef views-lib views-netlist views-spef views-sdc views-pinorder

views-lef: $(FXC_VIEWS_DIR)/fxc.lef
views-lib: $(FXC_VIEWS_LIBERTY)
views-netlist: $(FXC_VIEWS_DIR)/fxc.v
views-spef: $(FXC_VIEWS_DIR)/fxc.spef
views-sdc: $(FXC_VIEWS_DIR)/fxc.sdc
views-pinorder: $(FXC_VIEWS_DIR)/fxc.pins

# LIBRARIES OF EACH CORNER
# The lists come from the flow's own platform settings. The SRAMs have one view, which serves every corner.
FXC_VIEWS_KIT_ss = WC
FXC_VIEWS_KIT_tt = TC
FXC_VIEWS_KIT_ff = BC

$(FXC_VIEWS_WORK)/%.libs: flow/fxc/config.mk
	mkdir -p $(@D)
	$(FXC_FLOW) print-$(FXC_VIEWS_KIT_$*)_NLDM_LIB_FILES print-ADDITIONAL_LIBS \
		| sed -n 's/^[A-Z_]*: //p' | tr -s ' ' '\n' | sed '/^$$/d' > $@.tmp
	test -s $@.tmp
	mv $@.tmp $@

# PHYSICAL VIEWS
$(FXC_VIEWS_DIR)/fxc.lef: $(FXC_VIEWS_ODB) flow/fxc/views/lef.tcl flow/fxc/views/check_lef.tcl
	mkdir -p $(@D)
	FXC_VIEWS_OUTPUT=$(abspath $@.tmp) $(FXC_VIEWS_OPENROAD) flow/fxc/views/lef.tcl
	mv $@.tmp $@

$(FXC_VIEWS_DIR)/fxc.pins: $(FXC_VIEWS_ODB) flow/fxc/views/pin_order.tcl
	mkdir -p $(@D)
	FXC_VIEWS_OUTPUT=$(abspath $@.tmp) $(FXC_VIEWS_OPENROAD) flow/fxc/views/pin_order.tcl
	mv $@.tmp $@

$(FXC_VIEWS_DIR)/fxc.v: $(FXC_VIEWS_ODB) flow/fxc/views/netlist.tcl
	mkdir -p $(@D)
	FXC_VIEWS_OUTPUT=$(abspath $@.tmp) $(FXC_VIEWS_OPENROAD) flow/fxc/views/netlist.tcl
	mv $@.tmp $@

$(FXC_VIEWS_DIR)/fxc.spef: $(FXC_VIEWS_ODB) \
		$(if $(FXC_VIEWS_SPEF_INPUT),$(FXC_VIEWS_SPEF_INPUT),$(FXC_VIEWS_WORK)/$(FXC_VIEWS_SDC_CORNER).libs flow/fxc/views/spef.tcl)
	mkdir -p $(@D)
ifeq ($(FXC_VIEWS_SPEF_INPUT),)
	FXC_VIEWS_LIBRARIES=$(abspath $(FXC_VIEWS_WORK)/$(FXC_VIEWS_SDC_CORNER).libs) \
		FXC_VIEWS_OUTPUT=$(abspath $@.tmp) $(FXC_VIEWS_OPENROAD) flow/fxc/views/spef.tcl
else
	cp $(FXC_VIEWS_SPEF_INPUT) $@.tmp
endif
	mv $@.tmp $@

# TIMING VIEWS
$(FXC_VIEWS_DIR)/fxc.sdc: $(FXC_VIEWS_DIR)/fxc.spef $(FXC_VIEWS_SIGNED_SDC) flow/fxc/views/sdc.tcl \
		$(FXC_VIEWS_WORK)/$(FXC_VIEWS_SDC_CORNER).libs
	FXC_VIEWS_LIBRARIES=$(abspath $(FXC_VIEWS_WORK)/$(FXC_VIEWS_SDC_CORNER).libs) \
		FXC_VIEWS_SIGNED_SDC="$(FXC_VIEWS_SIGNED_SDC)" \
		FXC_VIEWS_OUTPUT=$(abspath $@.tmp) $(FXC_VIEWS_OPENROAD) flow/fxc/views/sdc.tcl
	mv $@.tmp $@

# Each corner is written in a session of its own, since with several corners loaded every model
# takes the slow corner's clock-to-output delays. The session also measures the block's clock tree,
# which clock_tree.py then states on the model's clock pins.
$(FXC_VIEWS_DIR)/fxc_%.lib: $(FXC_VIEWS_DIR)/fxc.spef $(FXC_VIEWS_WORK)/%.libs constraints/fxc_views.sdc \
		$(FXC_VIEWS_SIGNED_SDC) flow/fxc/views/design.tcl flow/fxc/views/liberty.tcl flow/fxc/views/clock_tree.py
	rm -f $(FXC_VIEWS_WORK)/fxc_$*.tree
	FXC_VIEWS_LIBRARIES=$(abspath $(FXC_VIEWS_WORK)/$*.libs) FXC_VIEWS_CORNER=$* \
		FXC_VIEWS_SDC=$(CURDIR)/constraints/fxc_views.sdc FXC_VIEWS_TREE=$(abspath $(FXC_VIEWS_WORK)/fxc_$*.tree) \
		FXC_VIEWS_OUTPUT=$(abspath $@.tmp) $(FXC_VIEWS_OPENROAD) flow/fxc/views/liberty.tcl
	$(FXC_VIEWS_LAUNCH) python3 flow/fxc/views/clock_tree.py --liberty $@.tmp --tree $(FXC_VIEWS_WORK)/fxc_$*.tree
	mv $@.tmp $@

# LIBERTY AGAINST STA
check-liberty: $(FXC_VIEWS_LIBERTY) $(FXC_VIEWS_DIR)/fxc.v $(FXC_VIEWS_DIR)/fxc.spef \
		$(foreach corner,$(FXC_VIEWS_CORNERS),$(FXC_VIEWS_WORK)/$(corner).libs)
	status=0; \
	for corner in $(FXC_VIEWS_CORNERS); do \
		FXC_ROOT=$(CURDIR) TMPDIR=/tmp $(FXC_VIEWS_LAUNCH) scripts/compare_liberty \
			--liberty $(FXC_VIEWS_DIR)/fxc_$$corner.lib --libraries $(FXC_VIEWS_WORK)/$$corner.libs \
			--netlist $(FXC_VIEWS_DIR)/fxc.v --spef $(FXC_VIEWS_DIR)/fxc.spef \
			--sdc constraints/fxc_views.sdc --threads $(FXC_VIEWS_THREADS) || status=1; \
	done; \
	exit $$status

# The comparison must fail on a model with one arc moved by 20 ps, one arc missing or a broken file.
test-views: $(FXC_VIEWS_DIR)/fxc_ss.lib $(FXC_VIEWS_DIR)/fxc.lef $(FXC_VIEWS_DIR)/fxc.v $(FXC_VIEWS_DIR)/fxc.spef \
		$(FXC_VIEWS_WORK)/ss.libs
	FXC_ROOT=$(CURDIR) TMPDIR=/tmp FXC_VIEWS_DIR=$(abspath $(FXC_VIEWS_DIR)) FXC_VIEWS_WORK=$(abspath $(FXC_VIEWS_WORK)) \
		FXC_VIEWS_ODB=$(abspath $(FXC_VIEWS_ODB)) FXC_VIEWS_THREADS=$(FXC_VIEWS_THREADS) \
		$(FXC_VIEWS_LAUNCH) python3 -m pytest -q tests/views
