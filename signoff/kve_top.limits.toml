kind = "block"
kit = "asap7"
cells = 10000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeram7_64x256 = 2.0 }

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 2.352
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.port]]
name = "query_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "kv*"
modes = ["func"]
input_ns = [0.0, 0.600]
output_ns = [0.0, 0.600]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "out_*"
modes = ["func"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "evict_*"
modes = ["func"]
output_ns = [0.0, 0.450]
load_ff = 4.0

[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 1.060]
output_ns = [0.0, 1.060]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# sustained throughput: every lane of the dot-product array busy in every cycle of a tile round
[[goal]]
figure = "array_lane_cycles"
value = "bench_round_cycles * bench_dot_width"
max = 32768
