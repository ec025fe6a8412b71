# Alaotra-CF four-lane grade limits

kind = "block"
kit = "asap7"
# Ceiling: twice an estimate of 100,000 cells at four lanes
cells = 200000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Each SRAM counted as accessed every cycle
[power]
macro_mw = { fakeram_256x64 = 3.5 }

# Clocks by mode
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.714
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.020]

# Port budgets by interface and mode
[[timing.port]]
name = ["probe_*", "build_*", "rst_n"]
modes = ["func"]
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.320]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["bitmap_*"]
modes = ["func"]
input_ns = [0.0, 0.250]
output_ns = [0.0, 0.250]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.320]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Throughput and latency from the testbench
[[goal]]
figure = "bench_probe_rate_pct"
min = 80

[[goal]]
figure = "bench_insert_rate_pct"
min = 50

[[goal]]
figure = "bench_max_conflict_free_latency_cycles"
max = 13
