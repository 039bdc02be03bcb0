kind = "block"
kit = "asap7"
cells = 30000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
corner = "SS"

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.869
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = ["core_clk", "ring_clk"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "query_*"
modes = ["func"]
input_ns = [0.0, 0.392]
output_ns = [0.0, 0.346]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "depth_*"
modes = ["func"]
input_ns = [0.0, 0.434]
output_ns = [0.0, 0.346]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "result_*"
modes = ["func"]
input_ns = [0.0, 0.392]
output_ns = [0.0, 0.346]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func"]
input_ns = [0.0, 1.6]
output_ns = [0.0, 1.6]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.392]
output_ns = [0.0, 0.346]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[goal]]
figure = "bench_queries_per_kcycle"
min = 1000

[[goal]]
figure = "bench_max_query_latency_cycles"
max = 14
