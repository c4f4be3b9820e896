kind = "block"
kit = "asap7"
cells = 76000

[limits]
ir_drop_pct = 0.8

[routing]
top_layer = "M6"
top_supply_layer = "M7"

[[timing.clock]]
name = "clk"
modes = ["func", "capture"]
period_ns = 0.680
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.020]

[[goal]]
figure = "die_area_um2"
max = 8700.0
