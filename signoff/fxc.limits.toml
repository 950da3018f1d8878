kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 0.8

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
macro_mw = { fakeram_256x128 = 6.0, fakeregfile_64x64 = 2.0 }

# CLOCKS
[[timing.clock]]
name = ["core_clk*"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["apb_clk*"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# PORTS
[[timing.port]]
name = ["stream_*", "chain_*"]
modes = ["func"]
input_ns = [0.0, 0.35]
output_ns = [-0.06, 0.35]
load_ff = 5.0

[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# GOALS
[[goal]]
figure = "bench_burst_cycles"
max = 96

[[goal]]
figure = "bench_zoom_burst_cycles"
max = 304

[[goal]]
figure = "bench_drain_cycles"
max = 6000

[[goal]]
figure = "bench_max_stream_latency_cycles"
max = 3

[[goal]]
figure = "stream_latency_spread_cycles"
value = "bench_max_stream_latency_cycles - bench_min_stream_latency_cycles"
max = 0

# Outline fixed at RTL freeze: 237.6 x 153.36 um, 53% starting utilization
[[goal]]
figure = "die_area_um2"
max = 36440
