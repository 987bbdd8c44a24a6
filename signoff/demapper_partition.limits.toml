kind = "block"
kit = "asap7"
cells = 48000

[limits]
ir_drop_pct = 0.4

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw = { fakeram_256x64 = 2.0, fakeregfile_64x64 = 1.2, fakeram7_64x256 = 2.5 }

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
name = ["*"]
uncertainty_ns = [0.008, 0.027]

[[goal]]
figure = "die_area_um2"
max = 33650
