UNIT_BUILD     ?= build/rtl-datapath/unit
UNIT_VERILATOR ?= verilator
UNIT_FLAGS     := --binary --timing --timescale 1ns/1ps -Wno-fatal -j 4 --x-assign unique --x-initial unique
UNIT_CELLS     := tests/unit/ICGx1_ASAP7_75t_L.sv
UNIT_BENCHES   := scaler lane fft accum wrappers

UNIT_FILES_scaler   := rtl/fxc_pkg.sv rtl/fxc_clock_gate.sv rtl/fxc_scaler.sv
UNIT_FILES_lane     := rtl/fxc_pkg.sv rtl/fxc_clock_gate.sv rtl/fxc_lane.sv
UNIT_FILES_fft      := rtl/fxc_pkg.sv rtl/fxc_clock_gate.sv rtl/fxc_fft.sv
UNIT_FILES_accum    := rtl/fxc_pkg.sv rtl/fxc_clock_gate.sv rtl/fxc_accum.sv rtl/fxc_sram_1p_256x128.sv \
                       sim/fakeram_256x128.v
UNIT_FILES_wrappers := rtl/fxc_reset_sync.sv rtl/fxc_sync.sv rtl/fxc_clock_gate.sv rtl/fxc_operand.sv \
                       rtl/fxc_sram_2p_64x64.sv sim/fakeregfile_64x64.v

.PHONY: unit unit-negative unit-vectors
.SECONDEXPANSION:

unit: $(foreach bench,$(UNIT_BENCHES),$(UNIT_BUILD)/$(bench)/bench) unit-vectors
	@for bench in $(UNIT_BENCHES); do \
	  $(UNIT_BUILD)/$$bench/bench +vectors=$(UNIT_BUILD)/vectors || exit 1; \
	done

unit-vectors:
	python3 tests/unit/vectors.py --out $(UNIT_BUILD)/vectors

# Every bench must fail on a wrong expected value.
unit-negative: $(foreach bench,$(UNIT_BENCHES),$(UNIT_BUILD)/$(bench)/bench)
	python3 tests/unit/vectors.py --out $(UNIT_BUILD)/corrupt --corrupt
	@for bench in $(UNIT_BENCHES); do \
	  if $(UNIT_BUILD)/$$bench/bench +vectors=$(UNIT_BUILD)/corrupt +corrupt=1 > $(UNIT_BUILD)/$$bench.negative.log 2>&1; then \
	    echo "NEGATIVE $$bench: passed on a wrong expected value"; exit 1; \
	  else \
	    echo "NEGATIVE $$bench: failed as it must ($$(grep -m1 -o 'FAIL.*' $(UNIT_BUILD)/$$bench.negative.log))"; \
	  fi; \
	done

$(UNIT_BUILD)/%/bench: tests/unit/%_tb.sv $(UNIT_CELLS) $$(UNIT_FILES_$$*)
	@mkdir -p $(UNIT_BUILD)
	$(UNIT_VERILATOR) $(UNIT_FLAGS) --Mdir $(UNIT_BUILD)/$* --top-module $*_tb -o bench \
	  $(UNIT_FILES_$*) $(UNIT_CELLS) tests/unit/$*_tb.sv > $(UNIT_BUILD)/$*.build.log 2>&1 \
	  || (tail -30 $(UNIT_BUILD)/$*.build.log; exit 1)
