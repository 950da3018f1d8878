# DROP STUDY OF THE PAIR'S CHIP GRID
# Each variant runs in a session of its own, the base first. The copy's power is the block's own
# sign-off figure, as in the pair's sign-off.
DROP_STUDY_DIR ?= build/drop-study
DROP_STUDY_ODB ?= build/flow/fxc_pair/results/asap7/fxc_pair/base/6_final.odb
DROP_STUDY_SIGNOFF_IR ?= build/signoff/pair-eco/ir
DROP_STUDY_COPY_MW ?= 84.73
DROP_STUDY_VOLTS ?= 0.70
DROP_STUDY_VARIANTS ?= base m8-wide m8-pitch band cuts bumps-21 bumps-row m9-wide band-m9-2.4 band-m9 band-m8-m9-2.4 band-bumps-21 band-rows
DROP_STUDY_COLUMNS = variant,m8_pct,m9_pct,bumps,vdd_point_pct,vss_point_pct,vdd_spread_pct,vss_spread_pct,point,spread_with_block_pct,spread

.PHONY: drop-study
drop-study:
	mkdir -p $(DROP_STUDY_DIR)
	rm -f $(DROP_STUDY_DIR)/*.row $(DROP_STUDY_DIR)/drop_study.csv
	for variant in $(DROP_STUDY_VARIANTS); do \
		FXC_ROOT=$(CURDIR) DROP_STUDY_VARIANT=$$variant DROP_STUDY_DIR=$(abspath $(DROP_STUDY_DIR)) \
		DROP_STUDY_ODB=$(abspath $(DROP_STUDY_ODB)) DROP_STUDY_SIGNOFF_IR=$(abspath $(DROP_STUDY_SIGNOFF_IR)) \
		DROP_STUDY_COPY_MW=$(DROP_STUDY_COPY_MW) DROP_STUDY_VOLTS=$(DROP_STUDY_VOLTS) \
		openroad -no_splash -no_init -threads 2 -exit flow/fxc_pair/drop_study.tcl \
			> $(DROP_STUDY_DIR)/$$variant.log 2>&1 || { tail -5 $(DROP_STUDY_DIR)/$$variant.log; exit 1; }; \
		cat $(DROP_STUDY_DIR)/$$variant.txt; \
	done
	{ echo "$(DROP_STUDY_COLUMNS)"; for variant in $(DROP_STUDY_VARIANTS); do cat $(DROP_STUDY_DIR)/$$variant.row; done; } \
		> $(DROP_STUDY_DIR)/drop_study.csv
	column -t -s, $(DROP_STUDY_DIR)/drop_study.csv
