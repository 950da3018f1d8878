# ECO OF THE ROUTED BLOCK
# The repaired block is a flow variant of its own, which then takes the flow's final report and
# GDS steps.
FXC_ECO_SOURCE ?= $(FXC_WORK)/results/asap7/fxc/base
FXC_ECO_ODB ?= $(FXC_ECO_SOURCE)/6_final.odb
FXC_ECO_VARIANT ?= eco
FXC_ECO_RESULTS = $(FXC_WORK)/results/asap7/fxc/$(FXC_ECO_VARIANT)
FXC_ECO_FLOW = $(FXC_FLOW) FLOW_VARIANT=$(FXC_ECO_VARIANT)

.PHONY: eco-finish
eco-finish:
	$(FXC_ECO_FLOW) do-6_report
	cp $(FXC_ECO_RESULTS)/6_1_fill.sdc $(FXC_ECO_RESULTS)/6_final.sdc
	$(FXC_ECO_FLOW) do-gds

# SWAP ECO
# The timer finds the hold endpoints under the target on the routed database, and cells on their
# paths take a slower threshold flavour of the same outline, so the wires stay as routed. Timing
# is read on the input's own SPEF, or on sign-off's extraction of the same database
# (FXC_SWAP_SPEF=build/signoff/NAME/parasitics/FF.spef). On the flow's SPEF the target grows by
# the hold gap measured between the two extractions, which was 0 ps at every endpoint of round 6.
FXC_SWAP_SPEF ?= $(FXC_ECO_SOURCE)/6_final.spef
FXC_SWAP_HOLD_TARGET ?= 1
FXC_SWAP_HOLD_GAP ?= 0
FXC_SWAP_SETUP_MARGIN ?= 10
FXC_SWAP_SETUP_TARGET ?= 1
FXC_SWAP_PASSES ?= 3
FXC_SWAP_BRANCH_LIMIT ?= 1000
FXC_SWAP_CLOCK_SLOWER ?=
FXC_SWAP_TARGET = $(shell python3 -c "print($(FXC_SWAP_HOLD_TARGET) + \
	$(if $(filter $(abspath $(FXC_ECO_SOURCE)/6_final.spef),$(abspath $(FXC_SWAP_SPEF))),$(FXC_SWAP_HOLD_GAP),0))")

.PHONY: eco-swap
eco-swap:
	rm -f $(addprefix $(FXC_ECO_RESULTS)/,6_1_fill.odb 6_1_fill.sdc)
	$(FXC_ECO_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/fxc/eco_swap.tcl RUN_LOG_NAME_STEM=6_0_eco_swap \
		FXC_ECO_ODB=$(abspath $(FXC_ECO_ODB)) FXC_ECO_SPEF=$(abspath $(FXC_SWAP_SPEF)) \
		FXC_SWAP_HOLD_TARGET=$(FXC_SWAP_TARGET) FXC_SWAP_SETUP_MARGIN=$(FXC_SWAP_SETUP_MARGIN) \
		FXC_SWAP_SETUP_TARGET=$(FXC_SWAP_SETUP_TARGET) \
		FXC_SWAP_PASSES=$(FXC_SWAP_PASSES) FXC_SWAP_BRANCH_LIMIT=$(FXC_SWAP_BRANCH_LIMIT) FXC_PORT_HOLD_MARGIN=0 \
		FXC_SWAP_CLOCK_SLOWER='$(FXC_SWAP_CLOCK_SLOWER)'
	test -s $(FXC_ECO_RESULTS)/6_1_fill.odb
	cp $(FXC_ECO_RESULTS)/6_1_fill.odb $(FXC_ECO_RESULTS)/6_0_eco_swap.odb
	$(MAKE) --no-print-directory eco-hold-check
	$(if $(strip $(FXC_CLOCK_SPLIT)),$(MAKE) --no-print-directory eco-clock-split)
	$(MAKE) --no-print-directory eco-finish

# CLOCK SPLIT ECO
# Each group of registers in FXC_CLOCK_SPLIT (names joined by commas) leaves its leaf net for a
# clock buffer of its own at the group's centre, on the swapped database. Only the buffer moves,
# and only the leaf's two nets are routed again. The result replaces the variant's 6_1_fill.odb.
FXC_CLOCK_SPLIT ?=
FXC_CLOCK_SPLIT_CELL ?= BUFx4f_ASAP7_75t_SL

.PHONY: eco-clock-split
eco-clock-split:
	rm -f $(addprefix $(FXC_ECO_RESULTS)/,6_0_eco_clock.odb 6_0_eco_clock.spef)
	$(FXC_ECO_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/fxc/eco_clock.tcl RUN_LOG_NAME_STEM=6_0_eco_clock \
		FXC_ECO_ODB=$(abspath $(FXC_ECO_RESULTS)/6_0_eco_swap.odb) FXC_CLOCK_SPLIT='$(FXC_CLOCK_SPLIT)' \
		FXC_CLOCK_SPLIT_CELL=$(FXC_CLOCK_SPLIT_CELL) FXC_SAT_FREE_FILE=$(abspath $(FXC_ECO_RESULTS))/6_0_eco_clock_pins.txt
	test -s $(FXC_ECO_RESULTS)/6_0_eco_clock.odb
	cp $(FXC_ECO_RESULTS)/6_0_eco_clock.odb $(FXC_ECO_RESULTS)/6_1_fill.odb

# The swapped database against the hold target with the fast corner alone, as sign-off times hold.
.PHONY: eco-hold-check
eco-hold-check:
	$(FXC_ECO_FLOW) run CORNERS=fast RUN_SCRIPT=$(CURDIR)/flow/fxc/eco/hold_check.tcl \
		RUN_LOG_NAME_STEM=6_0_eco_hold_check FXC_ECO_RESULT=$(abspath $(FXC_ECO_RESULTS)/6_1_fill.odb) \
		FXC_ECO_SPEF=$(abspath $(FXC_SWAP_SPEF)) FXC_SWAP_HOLD_TARGET=$(FXC_SWAP_TARGET) FXC_PORT_HOLD_MARGIN=0
