# ROW OF FOUR COPIES
# The row bench measures the drain of four abutted copies in the worst case of the drain budget.
# ROW_COARSE sets the coarse bursts of each copy ahead of the zoomed ones (23 is one of each entry),
# and ROW_ORDER the copies in the order of their zoomed bursts.
ROW_BUILD ?= build/row
ROW_COARSE ?= 23
ROW_ORDER ?= 0123
ROW_ARGS ?=
ROW_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(CURDIR)/designs/fxc.json"))["files"]))')
ROW_MODELS := sim/fakeram_256x128.v sim/fakeregfile_64x64.v tests/unit/ICGx1_ASAP7_75t_L.sv
ROW_FLAGS := --binary --timing --timescale 1ns/1ps -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	-Wno-MODDUP -Wno-TIMESCALEMOD --x-assign unique --x-initial unique
ROW_RUN = $(ROW_BUILD)/obj/bench +cases=$(ROW_BUILD)/cases/ +verilator+seed+7 +verilator+rand+reset+2

# Case of the worst drain, written with the reference model's case builder.
# Each copy owns 24 channels of its own. The coarse bursts go first, then the zoomed bursts of all
# copies back to back, then an unowned boundary burst.
define ROW_CASE
import pathlib
import sys

sys.path.insert(0, "tests")
import gen_cases as g

m = g.m
g.CASES = pathlib.Path(sys.argv[1])
coarse = int(sys.argv[2])
order = [int(k) for k in sys.argv[3]]
case = g.Case("row_drain", (0, 1, 2, 3), seed=301)
rng = case.rng
channels = g.pick_channels(rng, 4 * m.ENTRIES)
tables = [g.Table.random(rng, channels[m.ENTRIES * k:m.ENTRIES * (k + 1)], zoom=int(rng.integers(m.ENTRIES)))
          for k in range(4)]
case.start(tables)
setup = len(case.ops)

queues = []
for table in tables:
    entries = [int(e) for e in rng.permutation(m.ENTRIES) if e != table.zoom][:coarse]
    queues.append(g.items_of(rng, table, entries))
case.traffic(queues)

# Beat 0 of the boundary burst is cycle 0, and the zoomed bursts start at cycles -64, -48, -32 and -16.
boundary = max([case.t + 64] + [case.next_owned[k] + 64 - 16 * order.index(k) for k in range(4)])
for slot, k in enumerate(order):
    case.burst_at(boundary - 64 + 16 * slot, *g.zoomed(case, tables[k]))
channel, beats = case.filler()
case.burst_at(boundary, channel, beats, boundary=True, mark=True)
case.wait_done()
stream = len(case.ops)
for k in range(4):
    case.read(m.REG_DROPS, 0, port=k)
    case.read(m.REG_STATUS, port=k)

# The shared script reader takes one port bit, so register work of all four ports goes in files
# of the same format that the row bench runs itself.
ops = case.ops
folder = g.CASES / case.name
for name, part in (("setup.hex", ops[:setup]), ("final.hex", ops[stream:])):
    lines = [f"{len(part) + 1:050x}"]
    lines += [f"{code:02x}_{a:08x}_{b:08x}_{c:032x}" for code, a, b, c in part + [(g.END, 0, 0, 0)]]
    folder.mkdir(parents=True, exist_ok=True)
    (folder / name).write_text("\n".join(lines) + "\n")
case.ops = ops[setup:stream]
case.write_files()
counts = [len(copy.results) - base for copy, base in zip(case.copies, case.base)]
print(f"row_drain: {len(ops)} operations, {len(case.pool)} blocks, results {counts}, "
      f"boundary at cycle {boundary} of the stream")
endef

.PHONY: row-bench row-bench-negative row-case
row-case: export ROW_CASE_SCRIPT = $(ROW_CASE)
row-case:
	mkdir -p $(ROW_BUILD)/cases
	python3 -c "$$ROW_CASE_SCRIPT" $(ROW_BUILD)/cases $(ROW_COARSE) $(ROW_ORDER)

$(ROW_BUILD)/obj/bench: tb/fxc_row_tb.sv tb/fxc_tb_common.svh $(ROW_RTL) $(ROW_MODELS)
	mkdir -p $(ROW_BUILD)
	verilator $(ROW_FLAGS) --top-module fxc_row_tb --Mdir $(ROW_BUILD)/obj -o bench -Itb \
		$(ROW_MODELS) $(ROW_RTL) tb/fxc_row_tb.sv > $(ROW_BUILD)/build.log 2>&1 \
		|| (tail -30 $(ROW_BUILD)/build.log; exit 1)

row-bench: $(ROW_BUILD)/obj/bench row-case
	$(ROW_RUN) $(ROW_ARGS) > $(ROW_BUILD)/row.log 2>&1; status=$$?; \
		grep -E '^(ROW|FIGURE|PASS|FAIL|ERROR)' $(ROW_BUILD)/row.log; \
		[ $$status -eq 0 ] && grep -qx PASS $(ROW_BUILD)/row.log

# The bench must fail when the drain limit is set below the measured drain.
row-bench-negative: $(ROW_BUILD)/obj/bench row-case
	if $(ROW_RUN) +drain_limit=5000 > $(ROW_BUILD)/negative.log 2>&1 && grep -qx PASS $(ROW_BUILD)/negative.log; then \
		echo "NEGATIVE row bench passed with a limit of 5000 cycles"; exit 1; \
	else \
		grep -E '^(FIGURE row|ERROR|FAIL)' $(ROW_BUILD)/negative.log; \
		echo "NEGATIVE row bench failed as it must"; \
	fi
