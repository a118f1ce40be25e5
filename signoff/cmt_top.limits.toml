kind = "block"
kit = "asap7"
cells = 90000

[limits]
ir_drop_pct = 2.0    # top share of the 3% per rail

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# CLOCKS
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.714
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "clk_cfg"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.020]

# PORT BUDGETS
[[timing.port]]
name = "rq_*"
modes = ["func"]
input_ns = [0.0, 0.290]
output_ns = [0.0, 0.290]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "dma_*"
modes = ["func"]
input_ns = [0.0, 0.360]
output_ns = [0.0, 0.360]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 8.0

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 1.8]
output_ns = [0.0, 1.8]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# THROUGHPUT AND LATENCY
[[goal]]
figure = "bench_lines_per_cycle"
min = 2.0

[[goal]]
figure = "bench_hit_latency_cycles"
max = 12

[[goal]]
figure = "bench_hit_latency_spread_cycles"
max = 0

[[goal]]
figure = "bench_miss_issue_cycles"
max = 11

# OUTLINE
# Two columns of four banks at their 63% outline, channels of at most 10 um,
# and the spine between them.
[[goal]]
figure = "die_area_um2"
max = 264000
