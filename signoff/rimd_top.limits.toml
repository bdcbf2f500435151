kind = "block"
kit = "asap7"
cells = 30000

[limits]
ir_drop_pct = 1.9

[routing]
top_layer = "M7"

[power]
macro_mw = { fakeram7_256x256 = 8.0, fakeregfile_64x64 = 1.5 }

[[timing.clock]]
name = ["clk", "hclk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.7407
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

[[goal]]
figure = "symbol_cycles"
value = "192 * bench_antenna_symbol_cycles + bench_window_close_cycles / 64"
max = 48195

# outline frozen with the RTL: 631.30 x 315.65 um, four partitions in a row and the strip
[[goal]]
figure = "die_area_um2"
min = 198270
max = 200270
