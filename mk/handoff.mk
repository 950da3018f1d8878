# HAND-OFF SET FOR CHIP INTEGRATION
# The set is written to HANDOFF_DIR from the hand-off database and the block's views, with a
# manifest of sizes, checksums and origins. make handoff-pack repacks existing files only.
HANDOFF_DIR ?= build/handoff
HANDOFF_RESULTS = $(addprefix $(FXC_HANDOFF)/,6_final.odb 6_final.gds 6_final.spef 6_final.v)

# Each entry is set file=source=make target of the source.
HANDOFF_COPIES = \
	fxc.gds=$(FXC_HANDOFF)/6_final.gds=$(HANDOFF_GDS_TARGET) \
	fxc.lef=$(FXC_VIEWS_DIR)/fxc.lef=views-lef \
	fxc_ss.lib=$(FXC_VIEWS_DIR)/fxc_ss.lib=views-lib \
	fxc_tt.lib=$(FXC_VIEWS_DIR)/fxc_tt.lib=views-lib \
	fxc_ff.lib=$(FXC_VIEWS_DIR)/fxc_ff.lib=views-lib \
	fxc.v=$(FXC_VIEWS_DIR)/fxc.v=views-netlist \
	fxc.spef=$(FXC_VIEWS_DIR)/fxc.spef=views-spef \
	fxc.sdc=$(FXC_VIEWS_DIR)/fxc.sdc=views-sdc \
	fxc.pins=$(FXC_VIEWS_DIR)/fxc.pins=views-pinorder \
	model/fxc_model.py=$(HANDOFF_SOURCES)model/fxc_model.py=$(HANDOFF_SOURCE_KIND) \
	tests/gen_cases.py=$(HANDOFF_SOURCES)tests/gen_cases.py=$(HANDOFF_SOURCE_KIND)

# The model and its vector generator come from the repository, or from the patched copy of an ECO
# release, whose patches the manifest then names.
HANDOFF_SOURCES ?=
HANDOFF_PATCHES ?=
HANDOFF_SOURCE_KIND = $(if $(HANDOFF_SOURCES),patched,source)
HANDOFF_TREE_TARGET ?= sat-tree
# The make target that wrote the GDS: the base's hand-off run, or an ECO's finishing.
HANDOFF_GDS_TARGET ?= handoff

.PHONY: handoff-set handoff-pack check-abutment abutment-negative

# A missing hand-off database is rebuilt by the whole hand-off run; an existing one is never remade here.
$(HANDOFF_RESULTS) &:
	$(MAKE) --no-print-directory handoff

handoff-set: views $(HANDOFF_RESULTS)
	$(MAKE) --no-print-directory handoff-pack

handoff-pack:
	test -n "$(HANDOFF_DIR)"
	mkdir -p $(HANDOFF_DIR)
	rm -f $(HANDOFF_DIR)/manifest.txt $(HANDOFF_DIR)/fxc_physical.v \
		$(foreach entry,$(HANDOFF_COPIES),$(HANDOFF_DIR)/$(firstword $(subst =, ,$(entry))))

# Copies
	for entry in $(HANDOFF_COPIES); do \
		file=$${entry%%=*}; rest=$${entry#*=}; source=$${rest%%=*}; \
		test -s $$source || { echo "hand-off: $$source is missing or empty"; exit 1; }; \
		mkdir -p $(HANDOFF_DIR)/$$(dirname $$file); \
		cp $$source $(HANDOFF_DIR)/$$file || exit 1; \
	done

# Netlist with physical-only cells: fill, decap and tap cells stay in, with every cell's supply pins,
# for LVS and power analysis at the chip.
	printf 'read_db %s\nwrite_verilog -include_pwr_gnd %s\n' $(abspath $(FXC_HANDOFF)/6_final.odb) \
		$(abspath $(HANDOFF_DIR))/fxc_physical.v | openroad -no_init -no_splash -threads 1 -exit /dev/stdin
	test -s $(HANDOFF_DIR)/fxc_physical.v

# Manifest
	commit=$$(git rev-parse HEAD)$$(test -z "$$(git status --porcelain)" || echo -dirty); \
	{ \
		echo "fxc hand-off set"; \
		echo "commit    $$commit"; \
		echo "database  $(FXC_HANDOFF)/6_final.odb"; \
		$(if $(HANDOFF_PATCHES),echo "patches   $(HANDOFF_PATCHES)";) \
		echo; \
		printf '%-20s %11s  %-64s  %s\n' file bytes sha256 "made by"; \
		for entry in $(HANDOFF_COPIES) fxc_physical.v=$(FXC_HANDOFF)/6_final.odb=handoff-set; do \
			file=$${entry%%=*}; rest=$${entry#*=}; source=$${rest%%=*}; target=$${rest#*=}; \
			if [ $$target = source ]; then \
				origin="repository $$source"; \
				git diff --quiet HEAD -- $$source || origin="$$origin, edited after the commit"; \
			elif [ $$target = patched ]; then \
				origin="make $(HANDOFF_TREE_TARGET), $$source"; \
			elif [ $$file = fxc_physical.v ]; then \
				origin="make handoff-set, write_verilog -include_pwr_gnd of $$source"; \
			else \
				origin="make $$target, $$source"; \
			fi; \
			printf '%-20s %11s  %-64s  %s\n' $$file $$(stat -c %s $(HANDOFF_DIR)/$$file) \
				$$(sha256sum $(HANDOFF_DIR)/$$file | cut -d' ' -f1) "$$origin"; \
		done; \
		echo; \
		echo "fxc.v leaves out the physical-only cells (fill, decap, tap); fxc_physical.v holds every cell"; \
		echo "with its supply pins. The flow has one extraction corner (the kit's single OpenRCX rule set),"; \
		echo "so fxc.spef serves SS, TT and FF alike. The SRAM cells are empty in fxc.gds, since the kit has"; \
		echo "abstracts of them and no layout. tests/gen_cases.py imports model/fxc_model.py from beside it."; \
	} > $(HANDOFF_DIR)/manifest.txt
	cat $(HANDOFF_DIR)/manifest.txt

# ABUTMENT OF TWO COPIES
# The block's own LEF stands for both copies of a row, west and east, with the pin-order file beside it.
check-abutment: views-lef views-pinorder
	python3 scripts/check_abutment.py $(FXC_VIEWS_DIR)/fxc.lef --pins $(FXC_VIEWS_DIR)/fxc.pins

abutment-negative: views-lef views-pinorder
	python3 tests/own/abutment_moved_pin.py --lef $(FXC_VIEWS_DIR)/fxc.lef --pins $(FXC_VIEWS_DIR)/fxc.pins
