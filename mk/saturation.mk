# RELEASE 1.1: SATURATION FLAGS AS A FUNCTIONAL ECO
# Release 1.2 is laid out from the patched sources (mk/release12.mk), which still take this file's
# patches. The ECO stage below is kept as release 1.1 ran it and is no longer part of make signoff
# or CI. make handoff followed by make sat-signoff rebuilds it, as make signoff did at 700dd9e.
# The base (rtl/, tb/, designs/ and the flow) stays as released. The change is a set of patches,
# applied in this order to a copy of the sources in SAT_TREE. The copy's design files name their
# sources under SAT_DIR, so that sign-off reads the patched RTL, bench and vectors.
SAT_PATCHES = eco/saturation-spec.patch eco/saturation-model.patch eco/saturation-rtl.patch \
	eco/saturation-bench.patch
SAT_SOURCES = rtl tb designs doc model tests sim
SAT_DIR ?= build/eco
SAT_TREE = $(SAT_DIR)/tree
SAT_DESIGNS = $(SAT_DIR)/fxc.json $(SAT_DIR)/fxc_pair.json

.PHONY: sat-tree
sat-tree: $(SAT_DESIGNS)

$(SAT_TREE)/.applied: $(SAT_PATCHES) $(shell git ls-files $(SAT_SOURCES) 2>/dev/null)
	rm -rf $(SAT_TREE)
	mkdir -p $(SAT_TREE)
	cp -r $(SAT_SOURCES) $(SAT_TREE)/
	for patch in $(SAT_PATCHES); do \
		patch -p1 -s -N --no-backup-if-mismatch -d $(SAT_TREE) < $$patch || exit 1; \
	done
	touch $@

# Every path of the copy's design files is prefixed with the copy's folder, and each bench run
# reads the copy's vectors.
$(SAT_DIR)/%.json: $(SAT_TREE)/.applied
	python3 -c "$$SAT_DESIGN" $(SAT_TREE) $* $@

define SAT_DESIGN
import json
import sys

tree, name, output = sys.argv[1:]
design = json.load(open(f"{tree}/designs/{name}.json"))
design["files"] = [f"{tree}/{path}" for path in design["files"]]
design["inc"] = [f"{tree}/{path}" for path in design["inc"]]
bench = design["bench"]
for key in ("files", "inc", "data"):
    bench[key] = [f"{tree}/{path}" for path in bench[key]]
bench["plusargs"] = [f"{run} +cases={tree}/tests/cases/" for run in bench["plusargs"]]
design["spec"] = f"{tree}/{design['spec']}"
design["model"] = f"{tree}/{design['model']}"
json.dump(design, open(output, "w"), indent=2)
endef
export SAT_DESIGN

# SYNTHESIS OF THE PATCHED COPY
# The base's synthesis script and settings, on the patched RTL, in a work folder of its own.
SAT_SYNTH_WORK ?= build/flow/fxc-saturation
SAT_SYNTH_NETLIST = $(SAT_SYNTH_WORK)/results/asap7/fxc/base/1_2_yosys.v

.PHONY: sat-synth
sat-synth: $(SAT_TREE)/.applied
	$(MAKE) --no-print-directory synth FXC_WORK=$(SAT_SYNTH_WORK) FXC_RTL_DIR=$(abspath $(SAT_TREE)/rtl)
	test -s $(SAT_SYNTH_NETLIST)

# ECO ON THE HAND-OFF DATABASE
# The plan holds the patched netlist's new registers and the registers whose next state changes,
# with every cell of their fan-in cones that the routed database lacks. eco.tcl builds them into a
# copy of the hand-off database, places and routes only what changed, and the swap ECO then
# repairs the changed paths.
SAT_VARIANT = saturation
SAT_RESULTS = $(FXC_WORK)/results/asap7/fxc/$(SAT_VARIANT)
SAT_OBJECTS = $(FXC_WORK)/objects/asap7/fxc/$(SAT_VARIANT)
SAT_BASE_ODB ?= $(FXC_HANDOFF)/6_final.odb
SAT_BASE_DEF ?= $(FXC_HANDOFF)/6_final.def
SAT_CHANGED = access_rdata[0]$$* access_rdata[1]$$* access_rdata[4]$$*
SAT_CORES = 8
# Pins that the router reported without an access point (DRT-1231) in the ECO's route (runs 13 and
# 14, runs/saturation-eco.rst): their cells' nets and their neighbours' lose their wires before
# routing, so that a run need not stop on them first.
SAT_FREE_PINS ?= u_fft.exponent_imag\[1\]\[3\]$$$$_DFF_P_/SE active_channel\[53\]$$$$_SDFF_PN0_/D \
	u_drain.g_slot\[1\].data\[52\]$$$$_DFF_P_/SE g_pair\[2\].u_accum.merge_data\[11\]$$$$_DFF_P_/SE
SAT_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef $(FLOW_HOME)/platforms/asap7/lef/fake*.lef

.PHONY: sat-plan sat-eco sat-route
sat-plan: $(SAT_SYNTH_NETLIST)
	mkdir -p $(SAT_OBJECTS)
	openroad -python -exit flow/fxc/saturation/instances.py $(SAT_BASE_ODB) $(SAT_OBJECTS)/sat_instances.txt
	python3 flow/fxc/saturation/plan.py --base $(FXC_RESULTS)/1_2_yosys.v --patched $(SAT_SYNTH_NETLIST) \
		--lef $(foreach pattern,$(SAT_LEFS),"$(pattern)") --instances $(SAT_OBJECTS)/sat_instances.txt \
		--changed $(foreach name,$(SAT_CHANGED),'$(name)') \
		--plan $(SAT_OBJECTS)/sat_plan.json --tcl $(SAT_OBJECTS)/sat_plan.tcl

# eco.tcl builds, places and globally routes the change and saves 6_0_sat_grt.odb; route.tcl routes
# it in detail. A pin that the router finds without an access point stops it (DRT-1231): route.tcl
# records the pin, and the next attempt frees it before routing.
SAT_FREE_FILE = $(SAT_OBJECTS)/sat_free_pins.txt
SAT_ROUTE_ATTEMPTS = 1 2 3 4

sat-eco: sat-plan
	rm -f $(addprefix $(SAT_RESULTS)/,6_0_sat_grt.odb 6_0_sat.odb 6_0_sat.spef) $(SAT_FREE_FILE)
	$(FXC_FLOW) FLOW_VARIANT=$(SAT_VARIANT) NUM_CORES=$(SAT_CORES) run \
		RUN_SCRIPT=$(CURDIR)/flow/fxc/saturation/eco.tcl RUN_LOG_NAME_STEM=6_0_sat \
		FXC_SAT_ODB=$(abspath $(SAT_BASE_ODB)) FXC_SAT_PLAN=$(abspath $(SAT_OBJECTS)/sat_plan.tcl) \
		FXC_SAT_CHAINS=$(abspath $(FXC_RESULTS)/scan_chains.txt)
	test -s $(SAT_RESULTS)/6_0_sat_grt.odb
	$(MAKE) --no-print-directory sat-route

sat-route:
	rm -f $(addprefix $(SAT_RESULTS)/,6_0_sat.odb 6_0_sat.spef)
	touch $(SAT_FREE_FILE)
	for attempt in $(SAT_ROUTE_ATTEMPTS); do \
		pins=$$(wc -l < $(SAT_FREE_FILE)); \
		$(FXC_FLOW) FLOW_VARIANT=$(SAT_VARIANT) NUM_CORES=$(SAT_CORES) run \
			RUN_SCRIPT=$(CURDIR)/flow/fxc/saturation/route.tcl RUN_LOG_NAME_STEM=6_0_sat_route_$$attempt \
			FXC_SAT_FREE_FILE=$(abspath $(SAT_FREE_FILE)) FXC_SAT_FREE_PINS='$(SAT_FREE_PINS)' \
			FXC_SAT_BASE_DEF=$(abspath $(SAT_BASE_DEF)) && break; \
		test $$(wc -l < $(SAT_FREE_FILE)) -gt $$pins || exit 1; \
	done
	test -s $(SAT_RESULTS)/6_0_sat.odb

# REPAIR, FINISHING AND VIEWS OF THE ECO
# The swap ECO repairs setup and hold on the ECO's routed database and extraction, and the variant
# then takes the flow's final report and GDS steps.
SAT_VIEWS = build/views/fxc-saturation
SAT_PAIR_WORK = build/flow/fxc_pair-saturation
SAT_PAIR_RESULTS = $(SAT_PAIR_WORK)/results/asap7/fxc_pair/base/
SAT_CHECKS = build/saturation-checks

.PHONY: sat-finish sat-views sat-pair-flow sat-routed-checks sat-handoff-set sat-frozen
sat-finish:
	$(MAKE) --no-print-directory eco-swap FXC_ECO_VARIANT=$(SAT_VARIANT) FXC_ECO_ODB=$(SAT_RESULTS)/6_0_sat.odb \
		FXC_SWAP_SPEF=$(SAT_RESULTS)/6_0_sat.spef
	test -s $(SAT_RESULTS)/6_final.gds

sat-views:
	$(MAKE) --no-print-directory views FXC_VIEWS_SOURCE=$(SAT_RESULTS) FXC_VIEWS_DIR=$(SAT_VIEWS) \
		FXC_VIEWS_WORK=build/views/work-saturation

sat-pair-flow:
	$(MAKE) --no-print-directory pair-flow FXC_VIEWS=$(SAT_VIEWS) FXC_GDS=$(SAT_RESULTS)/6_final.gds PAIR_WORK=$(SAT_PAIR_WORK)

# Release 1.1's Liberty views against release 1.0's, arc by arc, for the integration notes.
.PHONY: sat-views-delta
sat-views-delta:
	for corner in ss tt ff; do \
		echo "$$corner:"; python3 scripts/liberty_delta.py $(FXC_VIEWS_DIR)/fxc_$$corner.lib $(SAT_VIEWS)/fxc_$$corner.lib || exit 1; \
	done

# The own checks of the release, on the ECO's database, its chains, its views and the pair built on them.
sat-routed-checks: $(SAT_TREE)/.applied
	$(MAKE) scan-sim scan-sim-pair four-state FXC_SIM_ODB=$(SAT_RESULTS)/6_final.odb \
		FXC_SIM_CHAINS=$(SAT_RESULTS)/scan_chains.txt FXC_SIM_WORK=$(SAT_CHECKS) FXC_FOUR_STATE_SOURCES=$(SAT_TREE)
	$(MAKE) check-liberty own-checks FXC_VIEWS_DIR=$(SAT_VIEWS) FXC_VIEWS_WORK=build/views/work-saturation \
		FXC_CHECK_RESULTS=$(SAT_RESULTS) PAIR_CHECK_RESULTS=$(SAT_PAIR_RESULTS) OWN_CHECKS=$(SAT_CHECKS)/own
	$(MAKE) pair-timing FXC_VIEWS=$(SAT_VIEWS) FXC_GDS=$(SAT_RESULTS)/6_final.gds PAIR_WORK=$(SAT_PAIR_WORK)

sat-handoff-set: $(SAT_TREE)/.applied
	$(MAKE) --no-print-directory handoff-pack FXC_HANDOFF=$(SAT_RESULTS) FXC_VIEWS_DIR=$(SAT_VIEWS) \
		HANDOFF_DIR=build/handoff-saturation HANDOFF_SOURCES=$(SAT_TREE)/ HANDOFF_PATCHES="$(SAT_PATCHES)" \
		HANDOFF_GDS_TARGET=sat-finish

# The patched vector generator writes the patched vectors again, and the patched model passes its
# own tests.
.PHONY: sat-vectors
sat-vectors: sat-tree
	rm -rf $(SAT_DIR)/cases-patched
	cp -r $(SAT_TREE)/tests/cases $(SAT_DIR)/cases-patched
	python3 $(SAT_TREE)/tests/gen_cases.py > /dev/null
	diff -r -q $(SAT_DIR)/cases-patched $(SAT_TREE)/tests/cases
	python3 -m pytest -q -p no:cacheprovider $(SAT_TREE)/model/test_model.py

# BUILD AND SIGN-OFF OF RELEASE 1.1
# The ECO starts from the hand-off database of release 1.0, which make handoff builds first. The
# pair's sign-off reads the block's verdict, so it follows the block's.
SAT_SIGNOFF_JOBS ?= 6
# --record writes the block's figures to runs/signoff.csv, as its first passing run did.
SAT_SIGNOFF_ARGS ?=
SAT_PAIR_SIGNOFF_ARGS ?= --record

.PHONY: sat-build signoff-sat signoff-sat-pair sat-signoff sat-frozen-check
sat-build: $(HANDOFF_RESULTS)
	$(MAKE) --no-print-directory sat-synth
	$(MAKE) --no-print-directory sat-eco
	$(MAKE) --no-print-directory sat-finish

signoff-sat: sat-tree
	test -s $(SAT_RESULTS)/6_final.odb
	signoff run signoff/fxc_saturation.toml -j $(SAT_SIGNOFF_JOBS) $(SAT_SIGNOFF_ARGS)

signoff-sat-pair: signoff-sat
	signoff run signoff/fxc_pair_saturation.toml -j $(PAIR_SIGNOFF_JOBS) $(SAT_PAIR_SIGNOFF_ARGS)

# The pair's flow reads the views, so the three are made in order (-j1), also under make signoff's -j2.
sat-signoff: sat-build
	$(MAKE) --no-print-directory -j1 sat-frozen-check sat-views sat-pair-flow
	$(MAKE) --no-print-directory -k -j3 signoff-sat-pair sat-routed-checks sat-handoff-set

# FROZEN TABLE
# The ECO records the cells it removed (the changed registers' dead cones) and the plan names the
# registers it added, which are new sinks of the clock tree. The [frozen] table of the ECO's
# configuration lists them under except; it is generated here and committed, and make signoff
# holds the committed table to the one its own ECO run gives. Sign-off leaves physical-only cells
# out of placement, so the filler that new cells replace needs no entry.
SAT_FROZEN = signoff/fxc_saturation.frozen.toml

.PHONY: sat-frozen sat-frozen-check
sat-frozen:
	python3 -c "$$SAT_FROZEN_TABLE" $(SAT_RESULTS)/sat_removed.txt $(SAT_OBJECTS)/sat_plan.json > $(SAT_FROZEN).tmp
	mv $(SAT_FROZEN).tmp $(SAT_FROZEN)

sat-frozen-check:
	python3 -c "$$SAT_FROZEN_TABLE" $(SAT_RESULTS)/sat_removed.txt $(SAT_OBJECTS)/sat_plan.json | diff $(SAT_FROZEN) -

define SAT_FROZEN_TABLE
import json
import sys

removed = [line.strip().replace("\\", "") for line in open(sys.argv[1]) if line.strip()]
added = json.load(open(sys.argv[2]))["added_registers"]
if not removed or not added:
    sys.exit("the ECO's record of removed cells or the plan's new registers is empty")
names = ",\n  ".join(f"'{name}'" for name in removed + added)
print("# Generated by make sat-frozen from the ECO's removed cells and the plan's new registers; do not edit.")
print("[frozen]")
print('start = "build/flow/fxc/results/asap7/fxc/eco/6_final.odb"')
print('keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]')
print(f"except = [\n  {names},\n]")
print('reason = "the cells that fed only the old next state of the three changed read-data registers are swept, '
      'and the new registers are new clock-tree sinks"')
endef
export SAT_FROZEN_TABLE

# ROUTER PROBE
# The flow's example design is routed and given a small ECO, which the detailed router routes once
# with every net's guides and once with only the changed nets' (flow/fxc/saturation/probe).
PROBE_WORK = build/probe
PROBE_RESULTS = $(PROBE_WORK)/results/asap7/gcd/base

.PHONY: sat-router-probe
sat-router-probe:
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_HOME)/designs/asap7/gcd/config.mk \
		WORK_HOME=$(abspath $(PROBE_WORK)) NUM_CORES=2 route
	for variant in keep clear gain; do \
		VARIANT=$$variant FLOW_HOME=$(FLOW_HOME) PROBE_RESULTS=$(abspath $(PROBE_RESULTS)) PROBE_WORK=$(abspath $(PROBE_WORK)) \
			openroad -exit flow/fxc/saturation/probe/router_probe.tcl > $(PROBE_WORK)/probe_$$variant.log 2>&1 || exit 1; \
		grep -E "DRT-0199|probe $$variant" $(PROBE_WORK)/probe_$$variant.log | tail -2; \
		python3 flow/fxc/saturation/probe/probe_compare.py $(PROBE_WORK)/before_$$variant.def \
			$(PROBE_WORK)/after_$$variant.def $$variant || exit 1; \
	done

# PICTURES OF THE ECO
# The routed block as the flow draws it, and a map of the new cells, both committed under runs/.
.PHONY: sat-images
sat-images:
	convert $(FXC_WORK)/reports/asap7/fxc/$(SAT_VARIANT)/final_all.webp.png $(FXC_IMAGE_SIZE) runs/fxc-saturation-layout.png
	python3 flow/fxc/saturation/place_image.py --layout $(SAT_OBJECTS)/sat_layout_1.json \
		--place $(SAT_OBJECTS)/sat_place_1.tcl $(SAT_OBJECTS)/sat_place_2.tcl --svg $(SAT_OBJECTS)/sat_cells.svg
	convert $(SAT_OBJECTS)/sat_cells.svg -colors 16 runs/fxc-saturation-cells.png
