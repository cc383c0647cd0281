kind = "block"
kit = "asap7"
cells = 40000

[limits]
ir_drop_pct = 1.9

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "clk"
modes = ["func", "bypass"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "ring_clk"
modes = ["func", "bypass"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = "in_ready"
modes = ["func", "bypass"]
output_ns = [0.0, 0.52]

[[timing.port]]
name = "in_*"
modes = ["func", "bypass"]
input_ns = [0.0, 0.38]

[[timing.port]]
name = "out_*"
modes = ["func", "bypass"]
output_ns = [0.0, 0.52]

[[timing.port]]
name = "ring_rst_n"
modes = ["func", "bypass"]
input_ns = [0.0, 2.2]

[[timing.port]]
name = "ring_in_*"
modes = ["func", "bypass"]
input_ns = [0.0, 2.2]

[[timing.port]]
name = "ring_out_*"
modes = ["func", "bypass"]
output_ns = [0.0, 2.2]

[[goal]]
figure = "bench_blocks_per_cycle"
min = 1.0

[[goal]]
figure = "bench_latency_cycles"
max = 28
