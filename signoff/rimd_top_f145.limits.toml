# speed grade 1.45 GHz: the same RTL, outline and pins as the 1.35 GHz block;
# core clock period 689.6 ps, SRAM power scaled from the 1.35 GHz figures
# by 1.45/1.35, and the 2.5% static IR drop split 0.5% partition, 2.0% top
kind = "block"
kit = "asap7"
cells = 30000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"

[power]
macro_mw = { fakeram7_256x256 = 8.59, fakeregfile_64x64 = 1.61 }

[[timing.clock]]
name = ["clk", "hclk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.6896
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 2.222
uncertainty_ns = [0.008, 0.025]

[[timing.port]]
name = ["smp_*", "seq_*"]
modes = ["func"]
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["ahb_*", "irq"]
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 8.0

# 192 antenna-symbols and the window close within one 35.7 us symbol at 1.45 GHz
[[goal]]
figure = "symbol_cycles"
value = "192 * bench_antenna_symbol_cycles + bench_window_close_cycles / 64"
max = 51765

# outline frozen with the RTL: 631.30 x 315.65 um, four partitions in a row and the strip
[[goal]]
figure = "die_area_um2"
min = 198270
max = 200270
