# OWN CHECKS OF THE ROUTED BLOCK AND THE PAIR
FXC_CHECK_RESULTS ?= $(FXC_HANDOFF)
FXC_CHECK_ODB ?= $(FXC_CHECK_RESULTS)/6_final.odb
FXC_CHECK_SPEF ?= $(FXC_CHECK_RESULTS)/6_final.spef
FXC_CHECK_NETLIST ?= $(FXC_CHECK_RESULTS)/6_final.v
PAIR_CHECK_RESULTS ?= build/flow/fxc_pair/results/asap7/fxc_pair/base/
OWN_CHECKS = build/own-checks

.PHONY: check-clock check-utilization check-slvt check-latency flat-timing own-checks own-negative
check-clock:
	FLOW_HOME=$(FLOW_HOME) python3 scripts/clock_insertion.py --database $(FXC_CHECK_ODB) --spef $(FXC_CHECK_SPEF) \
		--work $(OWN_CHECKS)/clock_insertion

# The start is the floorplan of the routed flow run, which a variant of it does not repeat.
check-utilization:
	openroad -python -exit scripts/utilization.py $(FXC_CHECK_ODB) --start $(FXC_RESULTS)/2_floorplan.odb

check-slvt:
	openroad -python -exit scripts/slvt_share.py $(FXC_CHECK_ODB)

check-latency:
	python3 scripts/stream_latency.py --work $(OWN_CHECKS)/stream_latency

# Two sessions run at once, one a corner, and the modes one after the other.
flat-timing:
	for mode in func shift; do \
		FLOW_HOME=$(FLOW_HOME) python3 scripts/flat_timing.py --mode $$mode --block-netlist $(FXC_CHECK_NETLIST) \
			--block-spef $(FXC_CHECK_SPEF) --top-netlist $(PAIR_CHECK_RESULTS)6_final.v \
			--top-spef $(PAIR_CHECK_RESULTS)6_final.spef --work $(OWN_CHECKS)/flat_timing/$$mode || exit 1; \
	done

own-checks: check-clock check-utilization check-slvt check-latency flat-timing check-abutment

# Each test makes a bad input in a temporary folder and passes only if its check fails on it.
OWN_STAND_IN ?= build/flow/fxc/results/asap7/fxc/base
own-negative:
	FLOW_HOME=$(FLOW_HOME) python3 tests/own/clock_insertion_moved_flop.py --database $(OWN_STAND_IN)/4_cts.odb
	python3 tests/own/utilization_edited.py --results $(OWN_STAND_IN)
	python3 tests/own/slvt_share_edited.py --database $(OWN_STAND_IN)/4_cts.odb
	python3 tests/own/stream_latency_edited.py
	python3 tests/own/abutment_moved_pin.py
