# ECO OF THE ROUTED BLOCK
# The repaired block is a flow variant of its own, which then takes the flow's final report and
# GDS steps. An empty FXC_ECO_SPEF extracts the input database instead of reading its SPEF.
FXC_ECO_SOURCE ?= build/flow/fxc/results/asap7/fxc/base
FXC_ECO_ODB ?= $(FXC_ECO_SOURCE)/6_final.odb
FXC_ECO_SPEF ?= $(FXC_ECO_SOURCE)/6_final.spef
FXC_ECO_VARIANT ?= eco
FXC_ECO_ROUNDS ?= 2
FXC_ECO_ROUTE_ATTEMPTS ?= 3
FXC_ECO_RESULTS = $(FXC_WORK)/results/asap7/fxc/$(FXC_ECO_VARIANT)
FXC_ECO_FLOW = $(FXC_FLOW) FLOW_VARIANT=$(FXC_ECO_VARIANT)

# The rerouting ECO writes a variant of its own, eco-route, since the hand-off's eco variant comes
# from the swap ECO below.
.PHONY: eco eco-repair eco-finish
eco: finish
	$(MAKE) --no-print-directory eco-repair FXC_ECO_VARIANT=eco-route
	$(MAKE) --no-print-directory eco-finish FXC_ECO_VARIANT=eco-route

eco-repair:
	rm -f $(addprefix $(FXC_ECO_RESULTS)/,6_1_fill.odb 6_1_fill.sdc 6_0_eco-failed.odb)
	$(FXC_ECO_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/fxc/eco.tcl RUN_LOG_NAME_STEM=6_0_eco \
		FXC_ECO_ODB=$(abspath $(FXC_ECO_ODB)) FXC_ECO_SPEF=$(if $(FXC_ECO_SPEF),$(abspath $(FXC_ECO_SPEF))) \
		FXC_ECO_ROUNDS=$(FXC_ECO_ROUNDS) FXC_ECO_ROUTE_ATTEMPTS=$(FXC_ECO_ROUTE_ATTEMPTS)
	test -s $(FXC_ECO_RESULTS)/6_1_fill.odb

eco-finish:
	$(FXC_ECO_FLOW) do-6_report
	cp $(FXC_ECO_RESULTS)/6_1_fill.sdc $(FXC_ECO_RESULTS)/6_final.sdc
	$(FXC_ECO_FLOW) do-gds

# SWAP ECO
# Cells take another threshold flavour of the same outline, listed in FXC_ECO_SWAPS, and the
# wires stay as routed. Timing is read on the input database's SPEF, or on sign-off's extraction
# of it (FXC_SWAP_SPEF=build/signoff/NAME/parasitics/FF.spef).
FXC_ECO_SWAPS ?= flow/fxc/eco/swaps.tcl
FXC_SWAP_SPEF ?= $(FXC_ECO_SOURCE)/6_final.spef

.PHONY: eco-swap
eco-swap:
	rm -f $(addprefix $(FXC_ECO_RESULTS)/,6_1_fill.odb 6_1_fill.sdc)
	$(FXC_ECO_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/fxc/eco_swap.tcl RUN_LOG_NAME_STEM=6_0_eco_swap \
		FXC_ECO_ODB=$(abspath $(FXC_ECO_ODB)) FXC_ECO_SPEF=$(abspath $(FXC_SWAP_SPEF)) \
		FXC_ECO_SWAPS=$(abspath $(FXC_ECO_SWAPS)) FXC_PORT_HOLD_MARGIN=0
	test -s $(FXC_ECO_RESULTS)/6_1_fill.odb
	$(MAKE) --no-print-directory eco-finish
