include = "signoff/rimd_top.limits.toml"
design = "designs/rimd_top.json"

[vars]
corr_views = "build/rimd_corr/views"
corr_results = "build/rimd_corr/orfs/results/asap7/rimd_corr/base"
top_build = "build/rimd_top"

[files]
synth = "$top_build/synth/rimd_top.v"
def = "$top_build/final.def"
gds = "$top_build/orfs/results/asap7/rimd_top/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rimd_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rimd_top.shift.sdc"]

# ports outside the locked budgets
[[timing.port]]
name = ["clk", "hclk", "rst_n", "hresetn", "scan_en", "test_mode", "scan_in*"]
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
load_ff = 4.0

[[timing.port]]
name = ["smp_*", "seq_*"]
modes = ["shift"]
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["ahb_*", "irq"]
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 8.0

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["clk", "hclk", "rst_n", "hresetn", "scan_en", "test_mode"]
modes = ["shift"]
driver = "BUFx2_ASAP7_75t_R"

# macros
[[macro]]
name = "rimd_corr"
lef = "$corr_views/rimd_corr.lef"
lib = { slow = "$corr_views/rimd_corr_ss.lib", typical = "$corr_views/rimd_corr_tt.lib", fast = "$corr_views/rimd_corr_ff.lib" }
gds = "$corr_results/6_final.gds"

[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.v"]

[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["tb/models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

# asynchronous inputs
[[crossing]]
scheme = "other"
from = ["hresetn"]
to = ["u_host.u_ahb_port.capture_valid_q*"]
modes = ["func"]
reason = "the captured-valid flop is cleared at every hclk edge at which the hresetn pin is low; a release close to an edge only decides whether the first address phase is taken, and the port holds that transfer with hreadyout low until its logic is out of reset"

[[crossing]]
scheme = "reset"
from = ["rst_n", "hresetn"]
modes = ["func"]
reason = "asynchronous reset pins, each into two-flip-flop synchronizers of its own domain"

[[crossing]]
scheme = "static"
from = ["scan_in"]
modes = ["func"]
reason = "scan data is ignored while scan_en is held low in functional operation"

# clock crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_host.u_cfg_handshake.request_q*", "u_host.u_cfg_handshake.seen_q*"]
modes = ["func"]
reason = "configuration handshake: request toggle from hclk into clk, acknowledge back into hclk"

[[crossing]]
scheme = "qualified"
from = ["u_host.u_cfg_handshake.hold_*"]
modes = ["func"]
reason = "configuration words held stable while the request is in flight and taken when the synchronized request toggles"

[[crossing]]
scheme = "synchroniser"
from = ["u_host.u_status_handshake.request_q*", "u_host.u_status_handshake.acknowledge_q*"]
modes = ["func"]
reason = "status handshake: request toggle from clk into hclk, acknowledge back into clk"

[[crossing]]
scheme = "qualified"
from = ["u_host.u_status_handshake.hold_*"]
modes = ["func"]
reason = "status and counter copies held stable while the request is in flight and taken when the synchronized request toggles"

[[crossing]]
scheme = "synchroniser"
from = ["u_host.u_report_fifo.write_gray_q*", "u_host.u_report_fifo.pop_gray_q*"]
modes = ["func"]
reason = "report FIFO write and read pointers, Gray coded, each into the other clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_resets.u_core_sync.sync_stage2_q*", "u_resets.u_host_sync.sync_stage2_q*"]
modes = ["func"]
reason = "each domain's synchronized reset into a two-flip-flop synchronizer of the other domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "hresetn", "scan_in", "u_host.*", "u_resets.*"]
modes = ["shift"]
reason = "in shift every flip-flop takes its scan input, each chain stays in one clock, and no functional crossing carries data"

# scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out"]
stage = "layout"
reason = "the top chains are stitched after placement, and the RTL ties their outputs low"

# power
# The feed points stand for the SoC bumps over the block: a checkerboard of
# VDD and VSS pads, 16 um wide, 50 um apart on each rail, each pad feeding the
# M9 straps of its net under it at its centre and 6 um either side.
[power]
workload = "test=workload"
mode = "func"
sources.VDD = [
  ["M9", 38.58, 26.8], ["M9", 38.58, 32.8], ["M9", 38.58, 38.8], ["M9", 48.58, 26.8], ["M9", 48.58, 32.8], ["M9", 48.58, 38.8],
  ["M9", 138.58, 26.8], ["M9", 138.58, 32.8], ["M9", 138.58, 38.8], ["M9", 148.58, 26.8], ["M9", 148.58, 32.8], ["M9", 148.58, 38.8],
  ["M9", 238.58, 26.8], ["M9", 238.58, 32.8], ["M9", 238.58, 38.8], ["M9", 248.58, 26.8], ["M9", 248.58, 32.8], ["M9", 248.58, 38.8],
  ["M9", 338.58, 26.8], ["M9", 338.58, 32.8], ["M9", 338.58, 38.8], ["M9", 348.58, 26.8], ["M9", 348.58, 32.8], ["M9", 348.58, 38.8],
  ["M9", 438.58, 26.8], ["M9", 438.58, 32.8], ["M9", 438.58, 38.8], ["M9", 448.58, 26.8], ["M9", 448.58, 32.8], ["M9", 448.58, 38.8],
  ["M9", 538.58, 26.8], ["M9", 538.58, 32.8], ["M9", 538.58, 38.8], ["M9", 548.58, 26.8], ["M9", 548.58, 32.8], ["M9", 548.58, 38.8],
  ["M9", 88.58, 76.8], ["M9", 88.58, 82.8], ["M9", 88.58, 88.8], ["M9", 98.58, 76.8], ["M9", 98.58, 82.8], ["M9", 98.58, 88.8],
  ["M9", 188.58, 76.8], ["M9", 188.58, 82.8], ["M9", 188.58, 88.8], ["M9", 198.58, 76.8], ["M9", 198.58, 82.8], ["M9", 198.58, 88.8],
  ["M9", 288.58, 76.8], ["M9", 288.58, 82.8], ["M9", 288.58, 88.8], ["M9", 298.58, 76.8], ["M9", 298.58, 82.8], ["M9", 298.58, 88.8],
  ["M9", 388.58, 76.8], ["M9", 388.58, 82.8], ["M9", 388.58, 88.8], ["M9", 398.58, 76.8], ["M9", 398.58, 82.8], ["M9", 398.58, 88.8],
  ["M9", 488.58, 76.8], ["M9", 488.58, 82.8], ["M9", 488.58, 88.8], ["M9", 498.58, 76.8], ["M9", 498.58, 82.8], ["M9", 498.58, 88.8],
  ["M9", 588.58, 76.8], ["M9", 588.58, 82.8], ["M9", 588.58, 88.8], ["M9", 598.58, 76.8], ["M9", 598.58, 82.8], ["M9", 598.58, 88.8],
  ["M9", 38.58, 126.8], ["M9", 38.58, 132.8], ["M9", 38.58, 138.8], ["M9", 48.58, 126.8], ["M9", 48.58, 132.8], ["M9", 48.58, 138.8],
  ["M9", 138.58, 126.8], ["M9", 138.58, 132.8], ["M9", 138.58, 138.8], ["M9", 148.58, 126.8], ["M9", 148.58, 132.8], ["M9", 148.58, 138.8],
  ["M9", 238.58, 126.8], ["M9", 238.58, 132.8], ["M9", 238.58, 138.8], ["M9", 248.58, 126.8], ["M9", 248.58, 132.8], ["M9", 248.58, 138.8],
  ["M9", 338.58, 126.8], ["M9", 338.58, 132.8], ["M9", 338.58, 138.8], ["M9", 348.58, 126.8], ["M9", 348.58, 132.8], ["M9", 348.58, 138.8],
  ["M9", 438.58, 126.8], ["M9", 438.58, 132.8], ["M9", 438.58, 138.8], ["M9", 448.58, 126.8], ["M9", 448.58, 132.8], ["M9", 448.58, 138.8],
  ["M9", 538.58, 126.8], ["M9", 538.58, 132.8], ["M9", 538.58, 138.8], ["M9", 548.58, 126.8], ["M9", 548.58, 132.8], ["M9", 548.58, 138.8],
  ["M9", 88.58, 176.8], ["M9", 88.58, 182.8], ["M9", 88.58, 188.8], ["M9", 98.58, 176.8], ["M9", 98.58, 182.8], ["M9", 98.58, 188.8],
  ["M9", 188.58, 176.8], ["M9", 188.58, 182.8], ["M9", 188.58, 188.8], ["M9", 198.58, 176.8], ["M9", 198.58, 182.8], ["M9", 198.58, 188.8],
  ["M9", 288.58, 176.8], ["M9", 288.58, 182.8], ["M9", 288.58, 188.8], ["M9", 298.58, 176.8], ["M9", 298.58, 182.8], ["M9", 298.58, 188.8],
  ["M9", 388.58, 176.8], ["M9", 388.58, 182.8], ["M9", 388.58, 188.8], ["M9", 398.58, 176.8], ["M9", 398.58, 182.8], ["M9", 398.58, 188.8],
  ["M9", 488.58, 176.8], ["M9", 488.58, 182.8], ["M9", 488.58, 188.8], ["M9", 498.58, 176.8], ["M9", 498.58, 182.8], ["M9", 498.58, 188.8],
  ["M9", 588.58, 176.8], ["M9", 588.58, 182.8], ["M9", 588.58, 188.8], ["M9", 598.58, 176.8], ["M9", 598.58, 182.8], ["M9", 598.58, 188.8],
  ["M9", 38.58, 226.8], ["M9", 38.58, 232.8], ["M9", 38.58, 238.8], ["M9", 48.58, 226.8], ["M9", 48.58, 232.8], ["M9", 48.58, 238.8],
  ["M9", 138.58, 226.8], ["M9", 138.58, 232.8], ["M9", 138.58, 238.8], ["M9", 148.58, 226.8], ["M9", 148.58, 232.8], ["M9", 148.58, 238.8],
  ["M9", 238.58, 226.8], ["M9", 238.58, 232.8], ["M9", 238.58, 238.8], ["M9", 248.58, 226.8], ["M9", 248.58, 232.8], ["M9", 248.58, 238.8],
  ["M9", 338.58, 226.8], ["M9", 338.58, 232.8], ["M9", 338.58, 238.8], ["M9", 348.58, 226.8], ["M9", 348.58, 232.8], ["M9", 348.58, 238.8],
  ["M9", 438.58, 226.8], ["M9", 438.58, 232.8], ["M9", 438.58, 238.8], ["M9", 448.58, 226.8], ["M9", 448.58, 232.8], ["M9", 448.58, 238.8],
  ["M9", 538.58, 226.8], ["M9", 538.58, 232.8], ["M9", 538.58, 238.8], ["M9", 548.58, 226.8], ["M9", 548.58, 232.8], ["M9", 548.58, 238.8],
  ["M9", 88.58, 276.8], ["M9", 88.58, 282.8], ["M9", 88.58, 288.8], ["M9", 98.58, 276.8], ["M9", 98.58, 282.8], ["M9", 98.58, 288.8],
  ["M9", 188.58, 276.8], ["M9", 188.58, 282.8], ["M9", 188.58, 288.8], ["M9", 198.58, 276.8], ["M9", 198.58, 282.8], ["M9", 198.58, 288.8],
  ["M9", 288.58, 276.8], ["M9", 288.58, 282.8], ["M9", 288.58, 288.8], ["M9", 298.58, 276.8], ["M9", 298.58, 282.8], ["M9", 298.58, 288.8],
  ["M9", 388.58, 276.8], ["M9", 388.58, 282.8], ["M9", 388.58, 288.8], ["M9", 398.58, 276.8], ["M9", 398.58, 282.8], ["M9", 398.58, 288.8],
  ["M9", 488.58, 276.8], ["M9", 488.58, 282.8], ["M9", 488.58, 288.8], ["M9", 498.58, 276.8], ["M9", 498.58, 282.8], ["M9", 498.58, 288.8],
  ["M9", 588.58, 276.8], ["M9", 588.58, 282.8], ["M9", 588.58, 288.8], ["M9", 598.58, 276.8], ["M9", 598.58, 282.8], ["M9", 598.58, 288.8],
]
sources.VSS = [
  ["M9", 83.58, 26.8], ["M9", 83.58, 32.8], ["M9", 83.58, 38.8], ["M9", 93.58, 26.8], ["M9", 93.58, 32.8], ["M9", 93.58, 38.8],
  ["M9", 183.58, 26.8], ["M9", 183.58, 32.8], ["M9", 183.58, 38.8], ["M9", 193.58, 26.8], ["M9", 193.58, 32.8], ["M9", 193.58, 38.8],
  ["M9", 283.58, 26.8], ["M9", 283.58, 32.8], ["M9", 283.58, 38.8], ["M9", 293.58, 26.8], ["M9", 293.58, 32.8], ["M9", 293.58, 38.8],
  ["M9", 383.58, 26.8], ["M9", 383.58, 32.8], ["M9", 383.58, 38.8], ["M9", 393.58, 26.8], ["M9", 393.58, 32.8], ["M9", 393.58, 38.8],
  ["M9", 483.58, 26.8], ["M9", 483.58, 32.8], ["M9", 483.58, 38.8], ["M9", 493.58, 26.8], ["M9", 493.58, 32.8], ["M9", 493.58, 38.8],
  ["M9", 583.58, 26.8], ["M9", 583.58, 32.8], ["M9", 583.58, 38.8], ["M9", 593.58, 26.8], ["M9", 593.58, 32.8], ["M9", 593.58, 38.8],
  ["M9", 33.58, 76.8], ["M9", 33.58, 82.8], ["M9", 33.58, 88.8], ["M9", 43.58, 76.8], ["M9", 43.58, 82.8], ["M9", 43.58, 88.8],
  ["M9", 133.58, 76.8], ["M9", 133.58, 82.8], ["M9", 133.58, 88.8], ["M9", 143.58, 76.8], ["M9", 143.58, 82.8], ["M9", 143.58, 88.8],
  ["M9", 233.58, 76.8], ["M9", 233.58, 82.8], ["M9", 233.58, 88.8], ["M9", 243.58, 76.8], ["M9", 243.58, 82.8], ["M9", 243.58, 88.8],
  ["M9", 333.58, 76.8], ["M9", 333.58, 82.8], ["M9", 333.58, 88.8], ["M9", 343.58, 76.8], ["M9", 343.58, 82.8], ["M9", 343.58, 88.8],
  ["M9", 433.58, 76.8], ["M9", 433.58, 82.8], ["M9", 433.58, 88.8], ["M9", 443.58, 76.8], ["M9", 443.58, 82.8], ["M9", 443.58, 88.8],
  ["M9", 533.58, 76.8], ["M9", 533.58, 82.8], ["M9", 533.58, 88.8], ["M9", 543.58, 76.8], ["M9", 543.58, 82.8], ["M9", 543.58, 88.8],
  ["M9", 83.58, 126.8], ["M9", 83.58, 132.8], ["M9", 83.58, 138.8], ["M9", 93.58, 126.8], ["M9", 93.58, 132.8], ["M9", 93.58, 138.8],
  ["M9", 183.58, 126.8], ["M9", 183.58, 132.8], ["M9", 183.58, 138.8], ["M9", 193.58, 126.8], ["M9", 193.58, 132.8], ["M9", 193.58, 138.8],
  ["M9", 283.58, 126.8], ["M9", 283.58, 132.8], ["M9", 283.58, 138.8], ["M9", 293.58, 126.8], ["M9", 293.58, 132.8], ["M9", 293.58, 138.8],
  ["M9", 383.58, 126.8], ["M9", 383.58, 132.8], ["M9", 383.58, 138.8], ["M9", 393.58, 126.8], ["M9", 393.58, 132.8], ["M9", 393.58, 138.8],
  ["M9", 483.58, 126.8], ["M9", 483.58, 132.8], ["M9", 483.58, 138.8], ["M9", 493.58, 126.8], ["M9", 493.58, 132.8], ["M9", 493.58, 138.8],
  ["M9", 583.58, 126.8], ["M9", 583.58, 132.8], ["M9", 583.58, 138.8], ["M9", 593.58, 126.8], ["M9", 593.58, 132.8], ["M9", 593.58, 138.8],
  ["M9", 33.58, 176.8], ["M9", 33.58, 182.8], ["M9", 33.58, 188.8], ["M9", 43.58, 176.8], ["M9", 43.58, 182.8], ["M9", 43.58, 188.8],
  ["M9", 133.58, 176.8], ["M9", 133.58, 182.8], ["M9", 133.58, 188.8], ["M9", 143.58, 176.8], ["M9", 143.58, 182.8], ["M9", 143.58, 188.8],
  ["M9", 233.58, 176.8], ["M9", 233.58, 182.8], ["M9", 233.58, 188.8], ["M9", 243.58, 176.8], ["M9", 243.58, 182.8], ["M9", 243.58, 188.8],
  ["M9", 333.58, 176.8], ["M9", 333.58, 182.8], ["M9", 333.58, 188.8], ["M9", 343.58, 176.8], ["M9", 343.58, 182.8], ["M9", 343.58, 188.8],
  ["M9", 433.58, 176.8], ["M9", 433.58, 182.8], ["M9", 433.58, 188.8], ["M9", 443.58, 176.8], ["M9", 443.58, 182.8], ["M9", 443.58, 188.8],
  ["M9", 533.58, 176.8], ["M9", 533.58, 182.8], ["M9", 533.58, 188.8], ["M9", 543.58, 176.8], ["M9", 543.58, 182.8], ["M9", 543.58, 188.8],
  ["M9", 83.58, 226.8], ["M9", 83.58, 232.8], ["M9", 83.58, 238.8], ["M9", 93.58, 226.8], ["M9", 93.58, 232.8], ["M9", 93.58, 238.8],
  ["M9", 183.58, 226.8], ["M9", 183.58, 232.8], ["M9", 183.58, 238.8], ["M9", 193.58, 226.8], ["M9", 193.58, 232.8], ["M9", 193.58, 238.8],
  ["M9", 283.58, 226.8], ["M9", 283.58, 232.8], ["M9", 283.58, 238.8], ["M9", 293.58, 226.8], ["M9", 293.58, 232.8], ["M9", 293.58, 238.8],
  ["M9", 383.58, 226.8], ["M9", 383.58, 232.8], ["M9", 383.58, 238.8], ["M9", 393.58, 226.8], ["M9", 393.58, 232.8], ["M9", 393.58, 238.8],
  ["M9", 483.58, 226.8], ["M9", 483.58, 232.8], ["M9", 483.58, 238.8], ["M9", 493.58, 226.8], ["M9", 493.58, 232.8], ["M9", 493.58, 238.8],
  ["M9", 583.58, 226.8], ["M9", 583.58, 232.8], ["M9", 583.58, 238.8], ["M9", 593.58, 226.8], ["M9", 593.58, 232.8], ["M9", 593.58, 238.8],
  ["M9", 33.58, 276.8], ["M9", 33.58, 282.8], ["M9", 33.58, 288.8], ["M9", 43.58, 276.8], ["M9", 43.58, 282.8], ["M9", 43.58, 288.8],
  ["M9", 133.58, 276.8], ["M9", 133.58, 282.8], ["M9", 133.58, 288.8], ["M9", 143.58, 276.8], ["M9", 143.58, 282.8], ["M9", 143.58, 288.8],
  ["M9", 233.58, 276.8], ["M9", 233.58, 282.8], ["M9", 233.58, 288.8], ["M9", 243.58, 276.8], ["M9", 243.58, 282.8], ["M9", 243.58, 288.8],
  ["M9", 333.58, 276.8], ["M9", 333.58, 282.8], ["M9", 333.58, 288.8], ["M9", 343.58, 276.8], ["M9", 343.58, 282.8], ["M9", 343.58, 288.8],
  ["M9", 433.58, 276.8], ["M9", 433.58, 282.8], ["M9", 433.58, 288.8], ["M9", 443.58, 276.8], ["M9", 443.58, 282.8], ["M9", 443.58, 288.8],
  ["M9", 533.58, 276.8], ["M9", 533.58, 282.8], ["M9", 533.58, 288.8], ["M9", 543.58, 276.8], ["M9", 543.58, 282.8], ["M9", 543.58, 288.8],
]
