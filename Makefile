NUM_CORES ?= 8
FLOW_HOME ?= /opt/orfs/flow
FXC_WORK ?= build/flow/fxc

.PHONY: all
all: place

# PHYSICAL FLOW OF FXC
# DFFHQx4 has no scan twin, and the platform resets the list, so it is barred on the command line.
FXC_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/fxc/config.mk \
	WORK_HOME=$(abspath $(FXC_WORK)) \
	NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*" \
	$(if $(FXC_RTL_DIR),FXC_RTL_DIR=$(FXC_RTL_DIR))
FXC_RESULTS = $(FXC_WORK)/results/asap7/fxc/base
# The block is handed off from the eco variant: the routed database after the swap ECO, whose
# threshold swaps leave its wires as they are.
FXC_HANDOFF = $(FXC_WORK)/results/asap7/fxc/eco

.PHONY: synth floorplan place check-floorplan place-image clean-flow
synth:
	$(FXC_FLOW) synth

floorplan:
	$(FXC_FLOW) floorplan

place:
	$(FXC_FLOW) place

check-floorplan:
	openroad -python -exit scripts/check_floorplan.py $(FXC_RESULTS)/3_place.odb flow/fxc/config.mk

place-image:
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 FXC_PLACED_DEF=$(FXC_RESULTS)/3_place.def \
		FXC_IMAGE=runs/fxc-place.png klayout -zz -r flow/fxc/place_image.py

# Pictures of the routed block and pair, scaled down from the flow's own final picture.
FXC_IMAGE_SIZE = -resize 640x -colors 64
.PHONY: layout-image
layout-image:
	convert $(FXC_WORK)/reports/asap7/fxc/$(notdir $(FXC_HANDOFF))/final_all.webp.png $(FXC_IMAGE_SIZE) runs/fxc-layout.png
	convert $(FXC_PAIR_WORK)/reports/asap7/fxc_pair/base/final_all.webp.png $(FXC_IMAGE_SIZE) runs/pair-layout.png

clean-flow:
	rm -rf $(FXC_WORK)

# SYNTHESIS OF THE PAIR
FXC_PAIR_WORK ?= build/flow/fxc_pair
FXC_PAIR_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/fxc_pair/config.mk \
	WORK_HOME=$(abspath $(FXC_PAIR_WORK)) \
	NUM_CORES=$(NUM_CORES)

.PHONY: pair-synth
pair-synth:
	$(FXC_PAIR_FLOW) $(abspath $(FXC_PAIR_WORK))/results/asap7/fxc_pair/base/1_2_yosys.v

# CONTINUOUS INTEGRATION
.PHONY: ci
ci:
	NUM_CORES=$(NUM_CORES) scripts/ci.sh

# SCAN SHIFT SIMULATION
# Both simulations read the placed database unless FXC_SIM_ODB names another, such as 6_final.odb.
# FXC_SIM_CHAINS is the chain record of that database, and FXC_SIM_WORK the folder of the runs.
FXC_SIM_ODB ?= $(FXC_RESULTS)/3_place.odb
FXC_SIM_CHAINS ?= $(FXC_RESULTS)/scan_chains.txt
FXC_SIM_WORK ?= build

.PHONY: scan-sim
scan-sim:
	FLOW_HOME=$(FLOW_HOME) TMPDIR=/tmp python3 scripts/scan_shift.py --database $(FXC_SIM_ODB) \
		--chains $(FXC_SIM_CHAINS) --work $(FXC_SIM_WORK)/scan

# Two copies in a row, each copy's clock 30 ps late in turn, as the row's clock allows.
.PHONY: scan-sim-pair
scan-sim-pair:
	for late in west east; do \
		FLOW_HOME=$(FLOW_HOME) TMPDIR=/tmp python3 scripts/scan_shift.py --database $(FXC_SIM_ODB) \
			--chains $(FXC_SIM_CHAINS) --work $(FXC_SIM_WORK)/scan-pair-$$late --pair-late $$late --skew 30 || exit 1; \
	done

# FOUR-STATE SIMULATION
.PHONY: four-state
# FXC_FOUR_STATE_SOURCES names another copy of the sources (release 1.1's patched copy), whose RTL
# and four-state bench are then simulated.
FXC_FOUR_STATE_SOURCES ?= .
four-state:
	FLOW_HOME=$(FLOW_HOME) TMPDIR=/tmp python3 scripts/four_state.py --database $(FXC_SIM_ODB) \
		--rtl $(FXC_FOUR_STATE_SOURCES)/rtl --bench $(FXC_FOUR_STATE_SOURCES)/tests/four_state/fxc_x_tb.sv \
		--work $(FXC_SIM_WORK)/four_state

# CLOCK TREE, ROUTING AND FINISHING
# Each stage starts from the database that the one before it saved, so a stage whose own inputs
# changed is redone with its do- target and the stages after it.
.PHONY: cts grt route finish gds
cts grt route finish:
	$(FXC_FLOW) $@

gds: finish

# HAND-OFF
# The placer and the router repeat exactly only at the thread count of the run that is handed
# off. Floorplan and placement run on ten threads and the stages after them on twelve.
FXC_PLACE_CORES = 10
FXC_ROUTE_CORES = 12

.PHONY: handoff
handoff:
	$(FXC_FLOW) NUM_CORES=$(FXC_PLACE_CORES) place
	$(FXC_FLOW) NUM_CORES=$(FXC_ROUTE_CORES) finish
	$(MAKE) --no-print-directory eco-swap

# SIGN-OFF
# make signoff builds and signs off release 1.2 (mk/release12.mk): the block from the patched
# sources to GDS with its swap ECO, its views and the pair's flow, then side by side the pair's
# sign-off after the block's, the own checks and the hand-off set. make signoff-base does the same
# for release 1.0 from rtl/, and plants the own checks' faults in the block's run, some of which
# read the views and the pair's results. Each sign-off run writes to build/signoff/NAME.
FXC_SIGNOFF_JOBS ?= 6
PAIR_SIGNOFF_JOBS ?= 4
PAIR_SIGNOFF_ARGS ?= --record

.PHONY: signoff signoff-fxc signoff-pair routed-checks
signoff: r12-signoff

# The pair's flow reads the views, so the two are made one after the other (-j1).
.PHONY: signoff-base base-signoffs
signoff-base: handoff
	$(MAKE) --no-print-directory base-signoffs

base-signoffs:
	$(MAKE) --no-print-directory -j1 views pair-flow
	$(MAKE) --no-print-directory -k -j3 signoff-pair routed-checks handoff-set

signoff-fxc: views pair-flow
	test -s $(FXC_HANDOFF)/6_final.odb
	signoff run signoff/fxc.toml -j $(FXC_SIGNOFF_JOBS)

signoff-pair: views pair-flow signoff-fxc
	signoff run signoff/fxc_pair.toml -j $(PAIR_SIGNOFF_JOBS) $(PAIR_SIGNOFF_ARGS)

routed-checks: views pair-flow
	$(MAKE) scan-sim scan-sim-pair four-state FXC_SIM_ODB=$(FXC_HANDOFF)/6_final.odb
	$(MAKE) check-liberty own-checks pair-timing

include $(wildcard mk/*.mk)
