kind = "block"
kit = "asap7"
cells = 100000

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[limits]
ir_drop_pct = 3

[power]
macro_mw.fakeram_256x64 = 2.95
macro_mw.fakeram_256x128 = 5.3

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "core_clk"
modes = ["func", "capture", "bist"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "ring_clk"
modes = ["func", "capture", "bist"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "tck"
modes = ["func", "capture", "bist"]
period_ns = 40.0
uncertainty_ns = [0.008, 0.035]

[[timing.port]]
name = "cli_*"
modes = ["func", "capture", "bist"]
input_ns = [0.0, 0.451]
output_ns = [0.0, 0.451]

[[timing.port]]
name = "rpt_*"
modes = ["func", "capture", "bist"]
input_ns = [0.0, 0.451]
output_ns = [0.0, 0.451]

[[timing.port]]
name = "exc_*"
modes = ["func", "capture", "bist"]
input_ns = [0.0, 0.502]
output_ns = [0.0, 0.502]

[[timing.port]]
name = "md_*"
modes = ["func", "capture", "bist"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "ring_*"
modes = ["func", "capture", "bist"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = "tms"
modes = ["func", "capture", "bist"]
input_pct = [0, 50]

[[timing.port]]
name = "tdi"
modes = ["func", "capture", "bist"]
input_pct = [0, 50]

[[timing.port]]
name = "tdo"
modes = ["func", "capture", "bist"]
output_pct = [0, 50]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[goal]]
figure = "bench_events_per_cycle"
min = 1.5

[[goal]]
figure = "bench_fill_latency_cycles"
max = 9

[[goal]]
figure = "bench_bist_cycles"
max = 49999

[[goal]]
figure = "die_area_um2"
max = 39000
