# ROW OF FOUR COPIES
# The row bench measures the drain of four abutted copies in the worst case of the drain budget.
# ROW_COARSE sets the coarse bursts of each copy ahead of the zoomed ones (23 is one of each entry),
# and ROW_ORDER the copies in the order of their zoomed bursts. Each run of ROW_RUNS names a data
# seed, the upstream beats offered at the west end from the boundary on, and the east end's ready.
ROW_BUILD ?= build/row
ROW_COARSE ?= 23
ROW_ORDER ?= 0123
ROW_ARGS ?=
ROW_RUNS ?= worst upstream backpressure seed
ROW_SETTINGS_worst = 301 0 high
ROW_SETTINGS_upstream = 301 64 high
ROW_SETTINGS_backpressure = 301 0 random
ROW_SETTINGS_seed = 302 0 high
ROW_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(CURDIR)/designs/fxc.json"))["files"]))')
ROW_MODELS := sim/fakeram_256x128.v sim/fakeregfile_64x64.v tests/unit/ICGx1_ASAP7_75t_L.sv
ROW_FLAGS := --binary --timing --timescale 1ns/1ps -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	-Wno-MODDUP -Wno-TIMESCALEMOD --x-assign unique --x-initial unique
ROW_BENCH = $(ROW_BUILD)/obj/bench +verilator+seed+7 +verilator+rand+reset+2

# Case of the worst drain, written with the reference model's case builder.
# Each copy owns 24 channels of its own. The coarse bursts go first, then the zoomed bursts of all
# copies back to back, then an unowned boundary burst. With upstream beats, 1,000 more pass the
# row while it integrates, each checked to take exactly 12 cycles.
define ROW_CASE
import pathlib
import sys

sys.path.insert(0, "tests")
import gen_cases as g

m = g.m
g.CASES = pathlib.Path(sys.argv[1])
coarse = int(sys.argv[2])
order = [int(k) for k in sys.argv[3]]
seed = int(sys.argv[4])
upstream = int(sys.argv[5])
ready = sys.argv[6]
case = g.Case("row_drain", (0, 1, 2, 3), seed=seed)
rng = case.rng
channels = g.pick_channels(rng, 4 * m.ENTRIES)
tables = [g.Table.random(rng, channels[m.ENTRIES * k:m.ENTRIES * (k + 1)], zoom=int(rng.integers(m.ENTRIES)))
          for k in range(4)]
case.start(tables)
if upstream:
    case.upstream(1000)
    case.op(g.IDLE_LATENCY, 1)

queues = []
for table in tables:
    entries = [int(e) for e in rng.permutation(m.ENTRIES) if e != table.zoom][:coarse]
    queues.append(g.items_of(rng, table, entries))
case.traffic(queues)

# Beat 0 of the boundary burst is cycle 0, and the zoomed bursts start at cycles -64, -48, -32 and -16.
boundary = max([case.t + 64] + [case.next_owned[k] + 64 - 16 * order.index(k) for k in range(4)])
for slot, k in enumerate(order):
    case.burst_at(boundary - 64 + 16 * slot, *g.zoomed(case, tables[k]))
case.op(g.IDLE_LATENCY, 0)
if upstream:
    case.upstream(upstream, g.UPSTREAM_RANDOM)
if ready == "random":
    case.ready(g.READY_RANDOM)
channel, beats = case.filler()
case.burst_at(boundary, channel, beats, boundary=True, mark=True)
case.wait_done()
case.ready(g.READY_HIGH)
for k in range(4):
    case.read(m.REG_DROPS, 0, port=k)
    case.read(m.REG_STATUS, port=k)
case.write_files()
counts = [len(copy.results) - base for copy, base in zip(case.copies, case.base)]
print(f"row_drain: seed {seed}, {upstream} upstream beats, ready {ready}, {len(case.ops)} operations, "
      f"{len(case.pool)} blocks, results {counts}, boundary at cycle {boundary} of the stream")
endef
row-case: export ROW_CASE_SCRIPT = $(ROW_CASE)
$(addprefix row-bench-,$(ROW_RUNS)): export ROW_CASE_SCRIPT = $(ROW_CASE)

.PHONY: row-bench row-bench-negative row-case $(addprefix row-bench-,$(ROW_RUNS))
row-bench: $(addprefix row-bench-,$(ROW_RUNS))

$(ROW_BUILD)/obj/bench: tb/fxc_row_tb.sv tb/fxc_tb_common.svh $(ROW_RTL) $(ROW_MODELS)
	mkdir -p $(ROW_BUILD)
	verilator $(ROW_FLAGS) --top-module fxc_row_tb --Mdir $(ROW_BUILD)/obj -o bench -Itb \
		$(ROW_MODELS) $(ROW_RTL) tb/fxc_row_tb.sv > $(ROW_BUILD)/build.log 2>&1 \
		|| (tail -30 $(ROW_BUILD)/build.log; exit 1)

# Cases are written again on every run, since they follow the model and the variables above.
row-case:
	mkdir -p $(ROW_BUILD)/cases/worst
	python3 -c "$$ROW_CASE_SCRIPT" $(ROW_BUILD)/cases/worst $(ROW_COARSE) $(ROW_ORDER) $(ROW_SETTINGS_worst)

$(addprefix row-bench-,$(ROW_RUNS)): row-bench-%: $(ROW_BUILD)/obj/bench
	mkdir -p $(ROW_BUILD)/cases/$*
	python3 -c "$$ROW_CASE_SCRIPT" $(ROW_BUILD)/cases/$* $(ROW_COARSE) $(ROW_ORDER) $(ROW_SETTINGS_$*)
	$(ROW_BENCH) +cases=$(ROW_BUILD)/cases/$*/ $(ROW_ARGS) > $(ROW_BUILD)/$*.log 2>&1; status=$$?; \
		grep -E '^(ROW|FIGURE|BENCH|ERROR)' $(ROW_BUILD)/$*.log; \
		[ $$status -eq 0 ] && grep -qx 'BENCH PASS' $(ROW_BUILD)/$*.log \
		|| (echo "row bench $* failed with exit $$status, see $(ROW_BUILD)/$*.log"; exit 1)

# Both runs must fail with a non-zero exit status: a drain limit of 5,000 cycles, and a case with one
# expected result wrong.
ROW_PLANTED = 2000
row-bench-negative: $(ROW_BUILD)/obj/bench row-case
	rm -rf $(ROW_BUILD)/cases/planted && cp -r $(ROW_BUILD)/cases/worst $(ROW_BUILD)/cases/planted
	python3 -c 'import sys; path = sys.argv[1]; lines = open(path).read().splitlines(); \
		body = [n for n, line in enumerate(lines) if line and not line.startswith("//")]; \
		n = body[1 + $(ROW_PLANTED)]; tag, data = lines[n].split("_"); \
		lines[n] = f"{tag}_{int(data, 16) ^ 1:016x}"; open(path, "w").write("\n".join(lines) + "\n")' \
		$(ROW_BUILD)/cases/planted/row_drain/expect.hex
	@for run in limit planted; do \
		if [ $$run = limit ]; then args="+cases=$(ROW_BUILD)/cases/worst/ +drain_limit=5000"; \
		else args="+cases=$(ROW_BUILD)/cases/planted/"; fi; \
		$(ROW_BENCH) $$args > $(ROW_BUILD)/negative-$$run.log 2>&1; status=$$?; \
		grep -E '^(FIGURE row|ERROR|BENCH)' $(ROW_BUILD)/negative-$$run.log | head -4; \
		if [ $$status -eq 0 ] || ! grep -q 'BENCH FAIL' $(ROW_BUILD)/negative-$$run.log; then \
			echo "NEGATIVE row bench ($$run) ended with exit $$status"; exit 1; \
		fi; \
		echo "NEGATIVE row bench ($$run) failed as it must, exit $$status"; \
	done
