kind = "block"
kit = "asap7"
cells = 65000

[limits]
ir_drop_pct = 0.6

[routing]
top_layer = "M5"

[power]
macro_mw = { fakeram7_256x32 = 2.0, fakeram_256x128 = 5.0 }

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.7407
uncertainty_ns = [0.008, 0.025]

# outline frozen with the RTL: 147.96 x 212.49 um, 56% utilization at placement
[[goal]]
figure = "die_area_um2"
min = 31280
max = 31600
