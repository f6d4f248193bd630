# cgra_tile: one of the eight hardened array tiles (three ALUs and one multiplier)
kind = "block"
kit = "asap7"
cells = 50000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.01725
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# outline at RTL freeze: twice as wide as tall at 56% starting utilization (117.504 x 58.320 um)
[[goal]]
figure = "die_area_um2"
max = 6853.0
