kind = "block"
kit = "asap7"
cells = 52000

[limits]
ir_drop_pct = 0.8

[routing]
top_layer = "M5"

[[timing.clock]]
name = "mclk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "nclk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "mclk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "nclk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[goal]]
figure = "die_area_um2"
max = 16267
