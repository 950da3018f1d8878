# RELEASE 1.2: UPDATE QUEUE AND SOFT CLEAR MENDS, LAID OUT FROM THE PATCHED SOURCES
# Release 1.1's patches and the mends are applied in this order to a copy of the sources in
# R12_TREE, and the copy is laid out by the base flow and its scripts in a work folder of its own.
# The copy's design files name their sources under R12_DIR, so that sign-off reads the patched
# RTL, bench and vectors.
R12_PATCHES = eco/saturation-spec.patch eco/saturation-model.patch eco/saturation-rtl.patch \
	eco/saturation-bench.patch eco/mend-spec.patch eco/mend-rtl.patch eco/mend-bench.patch
R12_SOURCES = rtl tb designs doc model tests sim
R12_DIR ?= build/r12
R12_TREE = $(R12_DIR)/tree
R12_DESIGNS = $(R12_DIR)/fxc.json $(R12_DIR)/fxc_pair.json

.PHONY: r12-tree r12-vectors
r12-tree: $(R12_DESIGNS)

# The copy is patched aside and synchronized by content, so that a file whose content is unchanged
# keeps its date and the flow's stages that read it are not run again.
$(R12_TREE)/.applied: $(R12_PATCHES) $(shell git ls-files $(R12_SOURCES) 2>/dev/null)
	rm -rf $(R12_DIR)/tree.new
	mkdir -p $(R12_DIR)/tree.new $(R12_TREE)
	cp -r $(R12_SOURCES) $(R12_DIR)/tree.new/
	for patch in $(R12_PATCHES); do \
		patch -p1 -s -N --no-backup-if-mismatch -d $(R12_DIR)/tree.new < $$patch || exit 1; \
	done
	rsync -rc --delete --exclude .applied $(R12_DIR)/tree.new/ $(R12_TREE)/
	rm -rf $(R12_DIR)/tree.new
	touch $@

# The design files of the copy are written as release 1.1's are (mk/saturation.mk).
$(R12_DIR)/%.json: $(R12_TREE)/.applied
	python3 -c "$$SAT_DESIGN" $(R12_TREE) $* $@

# The patched vector generator writes the patched vectors again, and the patched model passes its
# own tests.
r12-vectors: r12-tree
	rm -rf $(R12_DIR)/cases-patched
	cp -r $(R12_TREE)/tests/cases $(R12_DIR)/cases-patched
	python3 $(R12_TREE)/tests/gen_cases.py > /dev/null
	diff -r -q $(R12_DIR)/cases-patched $(R12_TREE)/tests/cases
	python3 -m pytest -q -p no:cacheprovider $(R12_TREE)/model/test_model.py

# The queue's depth against every arrival pattern of the scheduler, and the old depth failing.
.PHONY: r12-queue
r12-queue:
	python3 scripts/update_queue.py --depth 3 --wait 8
	! python3 scripts/update_queue.py --depth 2 --wait 8 > /dev/null

# LAYOUT
# The base's hand-off run at its thread counts, with the swap ECO, on the patched RTL.
R12_WORK = build/flow/fxc-r12
R12_RTL = $(abspath $(R12_TREE))/rtl
R12_HANDOFF = $(R12_WORK)/results/asap7/fxc/eco
R12_VIEWS = build/views/fxc-r12
R12_PAIR_WORK = build/flow/fxc_pair-r12
R12_PAIR_RESULTS = $(R12_PAIR_WORK)/results/asap7/fxc_pair/base/
R12_CHECKS = build/r12-checks
# The timing-driven placer takes out every buffer of synthesis before it places a cell, so the
# floorplan takes them out already and holds the netlist that placement starts from.
R12_FLOW_ARGS = FXC_WORK=$(R12_WORK) FXC_RTL_DIR=$(R12_RTL) REMOVE_ABC_BUFFERS=1

# Clock cells that the swap ECO gives the next slower flavour first (FXC_SWAP_CLOCK_SLOWER)
R12_CLOCK_SLOWER =

# Registers that the tree left at the far end of a long leaf, over the 60 ps clock slew limit at
# TT, and that the clock split ECO moves onto a buffer of their own (FXC_CLOCK_SPLIT)
R12_CLOCK_SPLIT = stream_out_head[13],stream_out_head[14],stream_out_head[15] \
	g_pair[1].u_accum.g_queue[1].entry_set
R12_ECO_ARGS = FXC_SWAP_CLOCK_SLOWER='$(R12_CLOCK_SLOWER)' FXC_CLOCK_SPLIT='$(R12_CLOCK_SPLIT)'

.PHONY: r12-handoff r12-eco-swap r12-eco-clock r12-views r12-pair-flow r12-routed-checks r12-handoff-set r12-images
r12-handoff: r12-tree
	$(MAKE) --no-print-directory handoff $(R12_FLOW_ARGS) $(R12_ECO_ARGS)

# The swap and clock split ECOs and finishing, from the routed database of the hand-off run; and
# the clock split and finishing alone, from the swapped database.
r12-eco-swap:
	$(MAKE) --no-print-directory eco-swap $(R12_FLOW_ARGS) $(R12_ECO_ARGS)

r12-eco-clock:
	$(MAKE) --no-print-directory eco-clock-split $(R12_FLOW_ARGS) $(R12_ECO_ARGS)
	$(MAKE) --no-print-directory eco-finish $(R12_FLOW_ARGS)

r12-views:
	$(MAKE) --no-print-directory views $(R12_FLOW_ARGS) FXC_VIEWS_DIR=$(R12_VIEWS) FXC_VIEWS_WORK=build/views/work-r12

r12-pair-flow:
	$(MAKE) --no-print-directory pair-flow FXC_VIEWS=$(R12_VIEWS) FXC_GDS=$(R12_HANDOFF)/6_final.gds PAIR_WORK=$(R12_PAIR_WORK)

# The own checks of the release, on its database, chains, views and the pair built on them.
r12-routed-checks: r12-tree
	$(MAKE) scan-sim scan-sim-pair four-state $(R12_FLOW_ARGS) FXC_SIM_ODB=$(R12_HANDOFF)/6_final.odb \
		FXC_SIM_CHAINS=$(R12_WORK)/results/asap7/fxc/base/scan_chains.txt FXC_SIM_WORK=$(R12_CHECKS) \
		FXC_FOUR_STATE_SOURCES=$(R12_TREE)
	$(MAKE) check-liberty own-checks $(R12_FLOW_ARGS) FXC_VIEWS_DIR=$(R12_VIEWS) FXC_VIEWS_WORK=build/views/work-r12 \
		PAIR_CHECK_RESULTS=$(R12_PAIR_RESULTS) OWN_CHECKS=$(R12_CHECKS)/own
	$(MAKE) pair-timing FXC_VIEWS=$(R12_VIEWS) FXC_GDS=$(R12_HANDOFF)/6_final.gds PAIR_WORK=$(R12_PAIR_WORK)

r12-handoff-set: r12-tree
	$(MAKE) --no-print-directory handoff-pack $(R12_FLOW_ARGS) FXC_VIEWS_DIR=$(R12_VIEWS) \
		HANDOFF_DIR=build/handoff-r12 HANDOFF_SOURCES=$(R12_TREE)/ HANDOFF_PATCHES="$(R12_PATCHES)" \
		HANDOFF_TREE_TARGET=r12-tree HANDOFF_GDS_TARGET=r12-handoff

r12-images:
	convert $(R12_WORK)/reports/asap7/fxc/eco/final_all.webp.png $(FXC_IMAGE_SIZE) runs/fxc-r12-layout.png
	convert $(R12_PAIR_WORK)/reports/asap7/fxc_pair/base/final_all.webp.png $(FXC_IMAGE_SIZE) runs/pair-r12-layout.png

# SIGN-OFF
# The pair's sign-off reads the block's verdict, so it follows the block's.
R12_SIGNOFF_ARGS ?= --record
R12_PAIR_SIGNOFF_ARGS ?= --record

.PHONY: signoff-r12 signoff-r12-pair r12-signoff
signoff-r12: r12-tree
	test -s $(R12_HANDOFF)/6_final.odb
	signoff run signoff/fxc_r12.toml -j $(FXC_SIGNOFF_JOBS) $(R12_SIGNOFF_ARGS)

signoff-r12-pair: signoff-r12
	signoff run signoff/fxc_pair_r12.toml -j $(PAIR_SIGNOFF_JOBS) $(R12_PAIR_SIGNOFF_ARGS)

# The pair's flow reads the views, so the two are made in order (-j1).
r12-signoff: r12-handoff
	$(MAKE) --no-print-directory -j1 r12-views r12-pair-flow
	$(MAKE) --no-print-directory -k -j3 signoff-r12-pair r12-routed-checks r12-handoff-set

# The row bench on the patched copy, in the worst case of the drain.
.PHONY: r12-row-bench
r12-row-bench: r12-tree
	$(MAKE) --no-print-directory -C $(R12_TREE) -f $(CURDIR)/mk/row.mk row-bench ROW_BUILD=$(abspath $(R12_DIR))/row
