kind = "block"
kit = "asap7"
cells = 28000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0

[[timing.clock]]
name = ["clk"]
modes = ["func", "capture", "bist", "tap"]
period_ns = 0.8889

[[timing.clock]]
name = ["ring_clk"]
modes = ["shift"]
period_ns = 10.0

[[timing.clock]]
name = ["ring_clk"]
modes = ["func", "capture", "bist", "tap"]
period_ns = 5.0

[[timing.clock]]
name = ["tck"]
period_ns = 20.0

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.027]

[[timing.port]]
name = ["eq_*"]
modes = ["func", "capture", "bist", "tap"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = ["llr_*"]
modes = ["func", "capture", "bist", "tap"]
output_ns = [0.0, 0.355]

[[timing.port]]
name = ["*"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[goal]]
figure = "bench_llr_vectors_per_cycle"
min = 2.0

[[goal]]
figure = "die_area_um2"
max = 301500
