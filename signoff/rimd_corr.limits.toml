kind = "block"
kit = "asap7"
cells = 130000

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
