# speed grade 1.45 GHz: the same RTL, outline and pins as the 1.35 GHz block;
# core clock period 689.6 ps, SRAM power scaled from the 1.35 GHz figures
# by 1.45/1.35, and the 2.5% static IR drop split 0.5% partition, 2.0% top
kind = "block"
kit = "asap7"
cells = 65000

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M5"

[power]
macro_mw = { fakeram7_256x32 = 2.15, fakeram_256x128 = 5.37 }

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.6896
uncertainty_ns = [0.008, 0.025]

# outline frozen with the RTL: 147.96 x 212.49 um, 56% utilization at placement
[[goal]]
figure = "die_area_um2"
min = 31280
max = 31600
