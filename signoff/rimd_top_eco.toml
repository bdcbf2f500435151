include = "signoff/rimd_top.limits.toml"
design = "build/eco/designs/rimd_top.json"

[vars]
corr_views = "build/eco/rimd_corr/views"
corr_results = "build/eco/rimd_corr/orfs/results/asap7/rimd_corr/base"
top_build = "build/eco/rimd_top"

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
report = "build/eco/signoff/rimd_corr/report.json"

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
scheme = "other"
from = ["hresetn"]
to = ["u_host.u_ahb_port.commit_q*", "u_host.u_regs.reg_*", "u_host.u_regs.irq_en_q*", "u_host.u_regs.irq_q*", "u_host.u_cfg_handshake.pending_q*", "u_host.u_cfg_handshake.close_q*", "u_host.u_cfg_handshake.request_q*", "u_host.u_report_fifo.pop_ptr_q*", "u_host.u_report_fifo.pop_gray_q*"]
modes = ["func"]
reason = "a transfer takes effect at the hclk edge at which it completes only if the hresetn pin is high there and at the access edge, and no configuration transfer leaves at an edge at which the pin is low; where the pin falls close to an edge each flop may see it high or low, which is harmless because host_rst_n resets all of them two edges later, the Gray read pointer moves by one bit, the held configuration words load without the pin, and a request toggle that leaves still leads the host reset's copy into clk (see the configuration handshake)"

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
reason = "configuration handshake: request toggle from hclk into clk, acknowledge back into hclk; no toggle leaves at an hclk edge at which the hresetn pin is low and host_rst_n falls two edges after the pin is first seen low, so the last toggle before hresetn reaches u_request_sync ahead of host_rst_n at u_host_in_core_sync by one hclk period less the one clk period that bounds each crossing, which is two clk periods, and the core takes it before the reset copy reaches its side of the handshake, even when a first stage resolves late"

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

# inputs that the logic does not read
[[allow]]
what = "unread_input"
names = ["smp_antenna[0]", "smp_antenna[1]", "smp_antenna[2]", "smp_antenna[3]", "smp_antenna[4]", "smp_antenna[5]"]
reason = "the antenna number only decides the drop of an antenna-symbol above 191 (Puyo-RIMD interface, sample stream), which depends on bits 7 and 6 alone, and energy is summed over antennas"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_hsize"]
reason = "every register sits at a word address and only word accesses are defined (Puyo-RIMD interface, AHB registers), so neither the byte offset nor the size is decoded"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "NONSEQ and SEQ transfers are handled alike, so only bit 1, which tells a transfer from IDLE or BUSY, is decoded"

[[allow]]
what = "unread_input"
names = ["ahb_hwdata[8]", "ahb_hwdata[9]", "ahb_hwdata[10]", "ahb_hwdata[11]", "ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "no writable field lies above bit 7 (THRESH, bits 7:0, is the widest), and unused bits ignore writes"


# scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out"]
stage = "layout"
reason = "the top chains are stitched after placement, and the RTL ties their outputs low"

# power
# The feed points stand for the SoC bumps over the block: a checkerboard of
# VDD and VSS pads, 16 um wide, in rows 50 um apart, each pad feeding the M9
# straps of its net that lie under it, at its centre and 6 um either side.
[power]
workload = "test=workload"
mode = "func"
# generated by scripts/bump_sources.py
sources.VDD = [
  ["M9", 41.08, 26.8], ["M9", 41.08, 32.8], ["M9", 41.08, 38.8], ["M9", 46.08, 26.8], ["M9", 46.08, 32.8], ["M9", 46.08, 38.8],
  ["M9", 141.08, 26.8], ["M9", 141.08, 32.8], ["M9", 141.08, 38.8], ["M9", 146.08, 26.8], ["M9", 146.08, 32.8], ["M9", 146.08, 38.8],
  ["M9", 241.08, 26.8], ["M9", 241.08, 32.8], ["M9", 241.08, 38.8], ["M9", 246.08, 26.8], ["M9", 246.08, 32.8], ["M9", 246.08, 38.8],
  ["M9", 341.08, 26.8], ["M9", 341.08, 32.8], ["M9", 341.08, 38.8], ["M9", 346.08, 26.8], ["M9", 346.08, 32.8], ["M9", 346.08, 38.8],
  ["M9", 441.08, 26.8], ["M9", 441.08, 32.8], ["M9", 441.08, 38.8], ["M9", 446.08, 26.8], ["M9", 446.08, 32.8], ["M9", 446.08, 38.8],
  ["M9", 541.08, 26.8], ["M9", 541.08, 32.8], ["M9", 541.08, 38.8], ["M9", 546.08, 26.8], ["M9", 546.08, 32.8], ["M9", 546.08, 38.8],
  ["M9", 91.08, 76.8], ["M9", 91.08, 82.8], ["M9", 91.08, 88.8], ["M9", 96.08, 76.8], ["M9", 96.08, 82.8], ["M9", 96.08, 88.8],
  ["M9", 191.08, 76.8], ["M9", 191.08, 82.8], ["M9", 191.08, 88.8], ["M9", 196.08, 76.8], ["M9", 196.08, 82.8], ["M9", 196.08, 88.8],
  ["M9", 291.08, 76.8], ["M9", 291.08, 82.8], ["M9", 291.08, 88.8], ["M9", 296.08, 76.8], ["M9", 296.08, 82.8], ["M9", 296.08, 88.8],
  ["M9", 391.08, 76.8], ["M9", 391.08, 82.8], ["M9", 391.08, 88.8], ["M9", 396.08, 76.8], ["M9", 396.08, 82.8], ["M9", 396.08, 88.8],
  ["M9", 491.08, 76.8], ["M9", 491.08, 82.8], ["M9", 491.08, 88.8], ["M9", 496.08, 76.8], ["M9", 496.08, 82.8], ["M9", 496.08, 88.8],
  ["M9", 591.08, 76.8], ["M9", 591.08, 82.8], ["M9", 591.08, 88.8], ["M9", 596.08, 76.8], ["M9", 596.08, 82.8], ["M9", 596.08, 88.8],
  ["M9", 41.08, 126.8], ["M9", 41.08, 132.8], ["M9", 41.08, 138.8], ["M9", 46.08, 126.8], ["M9", 46.08, 132.8], ["M9", 46.08, 138.8],
  ["M9", 141.08, 126.8], ["M9", 141.08, 132.8], ["M9", 141.08, 138.8], ["M9", 146.08, 126.8], ["M9", 146.08, 132.8], ["M9", 146.08, 138.8],
  ["M9", 241.08, 126.8], ["M9", 241.08, 132.8], ["M9", 241.08, 138.8], ["M9", 246.08, 126.8], ["M9", 246.08, 132.8], ["M9", 246.08, 138.8],
  ["M9", 341.08, 126.8], ["M9", 341.08, 132.8], ["M9", 341.08, 138.8], ["M9", 346.08, 126.8], ["M9", 346.08, 132.8], ["M9", 346.08, 138.8],
  ["M9", 441.08, 126.8], ["M9", 441.08, 132.8], ["M9", 441.08, 138.8], ["M9", 446.08, 126.8], ["M9", 446.08, 132.8], ["M9", 446.08, 138.8],
  ["M9", 541.08, 126.8], ["M9", 541.08, 132.8], ["M9", 541.08, 138.8], ["M9", 546.08, 126.8], ["M9", 546.08, 132.8], ["M9", 546.08, 138.8],
  ["M9", 91.08, 176.8], ["M9", 91.08, 182.8], ["M9", 91.08, 188.8], ["M9", 96.08, 176.8], ["M9", 96.08, 182.8], ["M9", 96.08, 188.8],
  ["M9", 191.08, 176.8], ["M9", 191.08, 182.8], ["M9", 191.08, 188.8], ["M9", 196.08, 176.8], ["M9", 196.08, 182.8], ["M9", 196.08, 188.8],
  ["M9", 291.08, 176.8], ["M9", 291.08, 182.8], ["M9", 291.08, 188.8], ["M9", 296.08, 176.8], ["M9", 296.08, 182.8], ["M9", 296.08, 188.8],
  ["M9", 391.08, 176.8], ["M9", 391.08, 182.8], ["M9", 391.08, 188.8], ["M9", 396.08, 176.8], ["M9", 396.08, 182.8], ["M9", 396.08, 188.8],
  ["M9", 491.08, 176.8], ["M9", 491.08, 182.8], ["M9", 491.08, 188.8], ["M9", 496.08, 176.8], ["M9", 496.08, 182.8], ["M9", 496.08, 188.8],
  ["M9", 591.08, 176.8], ["M9", 591.08, 182.8], ["M9", 591.08, 188.8], ["M9", 596.08, 176.8], ["M9", 596.08, 182.8], ["M9", 596.08, 188.8],
  ["M9", 41.08, 226.8], ["M9", 41.08, 232.8], ["M9", 41.08, 238.8], ["M9", 46.08, 226.8], ["M9", 46.08, 232.8], ["M9", 46.08, 238.8],
  ["M9", 141.08, 226.8], ["M9", 141.08, 232.8], ["M9", 141.08, 238.8], ["M9", 146.08, 226.8], ["M9", 146.08, 232.8], ["M9", 146.08, 238.8],
  ["M9", 241.08, 226.8], ["M9", 241.08, 232.8], ["M9", 241.08, 238.8], ["M9", 246.08, 226.8], ["M9", 246.08, 232.8], ["M9", 246.08, 238.8],
  ["M9", 341.08, 226.8], ["M9", 341.08, 232.8], ["M9", 341.08, 238.8], ["M9", 346.08, 226.8], ["M9", 346.08, 232.8], ["M9", 346.08, 238.8],
  ["M9", 441.08, 226.8], ["M9", 441.08, 232.8], ["M9", 441.08, 238.8], ["M9", 446.08, 226.8], ["M9", 446.08, 232.8], ["M9", 446.08, 238.8],
  ["M9", 541.08, 226.8], ["M9", 541.08, 232.8], ["M9", 541.08, 238.8], ["M9", 546.08, 226.8], ["M9", 546.08, 232.8], ["M9", 546.08, 238.8],
  ["M9", 91.08, 276.8], ["M9", 91.08, 282.8], ["M9", 91.08, 288.8], ["M9", 96.08, 276.8], ["M9", 96.08, 282.8], ["M9", 96.08, 288.8],
  ["M9", 191.08, 276.8], ["M9", 191.08, 282.8], ["M9", 191.08, 288.8], ["M9", 196.08, 276.8], ["M9", 196.08, 282.8], ["M9", 196.08, 288.8],
  ["M9", 291.08, 276.8], ["M9", 291.08, 282.8], ["M9", 291.08, 288.8], ["M9", 296.08, 276.8], ["M9", 296.08, 282.8], ["M9", 296.08, 288.8],
  ["M9", 391.08, 276.8], ["M9", 391.08, 282.8], ["M9", 391.08, 288.8], ["M9", 396.08, 276.8], ["M9", 396.08, 282.8], ["M9", 396.08, 288.8],
  ["M9", 491.08, 276.8], ["M9", 491.08, 282.8], ["M9", 491.08, 288.8], ["M9", 496.08, 276.8], ["M9", 496.08, 282.8], ["M9", 496.08, 288.8],
  ["M9", 591.08, 276.8], ["M9", 591.08, 282.8], ["M9", 591.08, 288.8], ["M9", 596.08, 276.8], ["M9", 596.08, 282.8], ["M9", 596.08, 288.8],
]
sources.VSS = [
  ["M9", 83.58, 26.8], ["M9", 83.58, 32.8], ["M9", 83.58, 38.8], ["M9", 88.58, 26.8], ["M9", 88.58, 32.8], ["M9", 88.58, 38.8],
  ["M9", 93.58, 26.8], ["M9", 93.58, 32.8], ["M9", 93.58, 38.8], ["M9", 183.58, 26.8], ["M9", 183.58, 32.8], ["M9", 183.58, 38.8],
  ["M9", 188.58, 26.8], ["M9", 188.58, 32.8], ["M9", 188.58, 38.8], ["M9", 193.58, 26.8], ["M9", 193.58, 32.8], ["M9", 193.58, 38.8],
  ["M9", 283.58, 26.8], ["M9", 283.58, 32.8], ["M9", 283.58, 38.8], ["M9", 288.58, 26.8], ["M9", 288.58, 32.8], ["M9", 288.58, 38.8],
  ["M9", 293.58, 26.8], ["M9", 293.58, 32.8], ["M9", 293.58, 38.8], ["M9", 383.58, 26.8], ["M9", 383.58, 32.8], ["M9", 383.58, 38.8],
  ["M9", 388.58, 26.8], ["M9", 388.58, 32.8], ["M9", 388.58, 38.8], ["M9", 393.58, 26.8], ["M9", 393.58, 32.8], ["M9", 393.58, 38.8],
  ["M9", 483.58, 26.8], ["M9", 483.58, 32.8], ["M9", 483.58, 38.8], ["M9", 488.58, 26.8], ["M9", 488.58, 32.8], ["M9", 488.58, 38.8],
  ["M9", 493.58, 26.8], ["M9", 493.58, 32.8], ["M9", 493.58, 38.8], ["M9", 583.58, 26.8], ["M9", 583.58, 32.8], ["M9", 583.58, 38.8],
  ["M9", 588.58, 26.8], ["M9", 588.58, 32.8], ["M9", 588.58, 38.8], ["M9", 593.58, 26.8], ["M9", 593.58, 32.8], ["M9", 593.58, 38.8],
  ["M9", 33.58, 76.8], ["M9", 33.58, 82.8], ["M9", 33.58, 88.8], ["M9", 38.58, 76.8], ["M9", 38.58, 82.8], ["M9", 38.58, 88.8],
  ["M9", 43.58, 76.8], ["M9", 43.58, 82.8], ["M9", 43.58, 88.8], ["M9", 133.58, 76.8], ["M9", 133.58, 82.8], ["M9", 133.58, 88.8],
  ["M9", 138.58, 76.8], ["M9", 138.58, 82.8], ["M9", 138.58, 88.8], ["M9", 143.58, 76.8], ["M9", 143.58, 82.8], ["M9", 143.58, 88.8],
  ["M9", 233.58, 76.8], ["M9", 233.58, 82.8], ["M9", 233.58, 88.8], ["M9", 238.58, 76.8], ["M9", 238.58, 82.8], ["M9", 238.58, 88.8],
  ["M9", 243.58, 76.8], ["M9", 243.58, 82.8], ["M9", 243.58, 88.8], ["M9", 333.58, 76.8], ["M9", 333.58, 82.8], ["M9", 333.58, 88.8],
  ["M9", 338.58, 76.8], ["M9", 338.58, 82.8], ["M9", 338.58, 88.8], ["M9", 343.58, 76.8], ["M9", 343.58, 82.8], ["M9", 343.58, 88.8],
  ["M9", 433.58, 76.8], ["M9", 433.58, 82.8], ["M9", 433.58, 88.8], ["M9", 438.58, 76.8], ["M9", 438.58, 82.8], ["M9", 438.58, 88.8],
  ["M9", 443.58, 76.8], ["M9", 443.58, 82.8], ["M9", 443.58, 88.8], ["M9", 533.58, 76.8], ["M9", 533.58, 82.8], ["M9", 533.58, 88.8],
  ["M9", 538.58, 76.8], ["M9", 538.58, 82.8], ["M9", 538.58, 88.8], ["M9", 543.58, 76.8], ["M9", 543.58, 82.8], ["M9", 543.58, 88.8],
  ["M9", 83.58, 126.8], ["M9", 83.58, 132.8], ["M9", 83.58, 138.8], ["M9", 88.58, 126.8], ["M9", 88.58, 132.8], ["M9", 88.58, 138.8],
  ["M9", 93.58, 126.8], ["M9", 93.58, 132.8], ["M9", 93.58, 138.8], ["M9", 183.58, 126.8], ["M9", 183.58, 132.8], ["M9", 183.58, 138.8],
  ["M9", 188.58, 126.8], ["M9", 188.58, 132.8], ["M9", 188.58, 138.8], ["M9", 193.58, 126.8], ["M9", 193.58, 132.8], ["M9", 193.58, 138.8],
  ["M9", 283.58, 126.8], ["M9", 283.58, 132.8], ["M9", 283.58, 138.8], ["M9", 288.58, 126.8], ["M9", 288.58, 132.8], ["M9", 288.58, 138.8],
  ["M9", 293.58, 126.8], ["M9", 293.58, 132.8], ["M9", 293.58, 138.8], ["M9", 383.58, 126.8], ["M9", 383.58, 132.8], ["M9", 383.58, 138.8],
  ["M9", 388.58, 126.8], ["M9", 388.58, 132.8], ["M9", 388.58, 138.8], ["M9", 393.58, 126.8], ["M9", 393.58, 132.8], ["M9", 393.58, 138.8],
  ["M9", 483.58, 126.8], ["M9", 483.58, 132.8], ["M9", 483.58, 138.8], ["M9", 488.58, 126.8], ["M9", 488.58, 132.8], ["M9", 488.58, 138.8],
  ["M9", 493.58, 126.8], ["M9", 493.58, 132.8], ["M9", 493.58, 138.8], ["M9", 583.58, 126.8], ["M9", 583.58, 132.8], ["M9", 583.58, 138.8],
  ["M9", 588.58, 126.8], ["M9", 588.58, 132.8], ["M9", 588.58, 138.8], ["M9", 593.58, 126.8], ["M9", 593.58, 132.8], ["M9", 593.58, 138.8],
  ["M9", 33.58, 176.8], ["M9", 33.58, 182.8], ["M9", 33.58, 188.8], ["M9", 38.58, 176.8], ["M9", 38.58, 182.8], ["M9", 38.58, 188.8],
  ["M9", 43.58, 176.8], ["M9", 43.58, 182.8], ["M9", 43.58, 188.8], ["M9", 133.58, 176.8], ["M9", 133.58, 182.8], ["M9", 133.58, 188.8],
  ["M9", 138.58, 176.8], ["M9", 138.58, 182.8], ["M9", 138.58, 188.8], ["M9", 143.58, 176.8], ["M9", 143.58, 182.8], ["M9", 143.58, 188.8],
  ["M9", 233.58, 176.8], ["M9", 233.58, 182.8], ["M9", 233.58, 188.8], ["M9", 238.58, 176.8], ["M9", 238.58, 182.8], ["M9", 238.58, 188.8],
  ["M9", 243.58, 176.8], ["M9", 243.58, 182.8], ["M9", 243.58, 188.8], ["M9", 333.58, 176.8], ["M9", 333.58, 182.8], ["M9", 333.58, 188.8],
  ["M9", 338.58, 176.8], ["M9", 338.58, 182.8], ["M9", 338.58, 188.8], ["M9", 343.58, 176.8], ["M9", 343.58, 182.8], ["M9", 343.58, 188.8],
  ["M9", 433.58, 176.8], ["M9", 433.58, 182.8], ["M9", 433.58, 188.8], ["M9", 438.58, 176.8], ["M9", 438.58, 182.8], ["M9", 438.58, 188.8],
  ["M9", 443.58, 176.8], ["M9", 443.58, 182.8], ["M9", 443.58, 188.8], ["M9", 533.58, 176.8], ["M9", 533.58, 182.8], ["M9", 533.58, 188.8],
  ["M9", 538.58, 176.8], ["M9", 538.58, 182.8], ["M9", 538.58, 188.8], ["M9", 543.58, 176.8], ["M9", 543.58, 182.8], ["M9", 543.58, 188.8],
  ["M9", 83.58, 226.8], ["M9", 83.58, 232.8], ["M9", 83.58, 238.8], ["M9", 88.58, 226.8], ["M9", 88.58, 232.8], ["M9", 88.58, 238.8],
  ["M9", 93.58, 226.8], ["M9", 93.58, 232.8], ["M9", 93.58, 238.8], ["M9", 183.58, 226.8], ["M9", 183.58, 232.8], ["M9", 183.58, 238.8],
  ["M9", 188.58, 226.8], ["M9", 188.58, 232.8], ["M9", 188.58, 238.8], ["M9", 193.58, 226.8], ["M9", 193.58, 232.8], ["M9", 193.58, 238.8],
  ["M9", 283.58, 226.8], ["M9", 283.58, 232.8], ["M9", 283.58, 238.8], ["M9", 288.58, 226.8], ["M9", 288.58, 232.8], ["M9", 288.58, 238.8],
  ["M9", 293.58, 226.8], ["M9", 293.58, 232.8], ["M9", 293.58, 238.8], ["M9", 383.58, 226.8], ["M9", 383.58, 232.8], ["M9", 383.58, 238.8],
  ["M9", 388.58, 226.8], ["M9", 388.58, 232.8], ["M9", 388.58, 238.8], ["M9", 393.58, 226.8], ["M9", 393.58, 232.8], ["M9", 393.58, 238.8],
  ["M9", 483.58, 226.8], ["M9", 483.58, 232.8], ["M9", 483.58, 238.8], ["M9", 488.58, 226.8], ["M9", 488.58, 232.8], ["M9", 488.58, 238.8],
  ["M9", 493.58, 226.8], ["M9", 493.58, 232.8], ["M9", 493.58, 238.8], ["M9", 583.58, 226.8], ["M9", 583.58, 232.8], ["M9", 583.58, 238.8],
  ["M9", 588.58, 226.8], ["M9", 588.58, 232.8], ["M9", 588.58, 238.8], ["M9", 593.58, 226.8], ["M9", 593.58, 232.8], ["M9", 593.58, 238.8],
  ["M9", 33.58, 276.8], ["M9", 33.58, 282.8], ["M9", 33.58, 288.8], ["M9", 38.58, 276.8], ["M9", 38.58, 282.8], ["M9", 38.58, 288.8],
  ["M9", 43.58, 276.8], ["M9", 43.58, 282.8], ["M9", 43.58, 288.8], ["M9", 133.58, 276.8], ["M9", 133.58, 282.8], ["M9", 133.58, 288.8],
  ["M9", 138.58, 276.8], ["M9", 138.58, 282.8], ["M9", 138.58, 288.8], ["M9", 143.58, 276.8], ["M9", 143.58, 282.8], ["M9", 143.58, 288.8],
  ["M9", 233.58, 276.8], ["M9", 233.58, 282.8], ["M9", 233.58, 288.8], ["M9", 238.58, 276.8], ["M9", 238.58, 282.8], ["M9", 238.58, 288.8],
  ["M9", 243.58, 276.8], ["M9", 243.58, 282.8], ["M9", 243.58, 288.8], ["M9", 333.58, 276.8], ["M9", 333.58, 282.8], ["M9", 333.58, 288.8],
  ["M9", 338.58, 276.8], ["M9", 338.58, 282.8], ["M9", 338.58, 288.8], ["M9", 343.58, 276.8], ["M9", 343.58, 282.8], ["M9", 343.58, 288.8],
  ["M9", 433.58, 276.8], ["M9", 433.58, 282.8], ["M9", 433.58, 288.8], ["M9", 438.58, 276.8], ["M9", 438.58, 282.8], ["M9", 438.58, 288.8],
  ["M9", 443.58, 276.8], ["M9", 443.58, 282.8], ["M9", 443.58, 288.8], ["M9", 533.58, 276.8], ["M9", 533.58, 282.8], ["M9", 533.58, 288.8],
  ["M9", 538.58, 276.8], ["M9", 538.58, 282.8], ["M9", 538.58, 288.8], ["M9", 543.58, 276.8], ["M9", 543.58, 282.8], ["M9", 543.58, 288.8],
]

# ECO on the routed base layout
[frozen]
start = "build/rimd_top/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
# the cells of the old compressor cones, which the ECO leaves without a load,
# by their names in the base top layout (the ECO's instance report,
# eco_instances.rpt, lists them as removed); a rebuilt base layout names them
# anew, and make check-frozen-eco compares the two lists
except = ["_44318_", "_44320_", "_44321_", "_44322_", "_44323_", "_44324_", "_44325_", "_44326_", "_44327_", "_44328_", "_44330_", "_44335_", "_44336_", "remap7565", "remap7576"]
reason = "the ECO revision is built on the routed base top: its ports, pin shapes, pin order and outline are the SoC's, and no cell of the base may move; the excepted cells fed only the old inputs of c_sum_q[4], c_carry_q[5], d_generate_q[0] and d_propagate_q[0] and are removed with them"

[[goal]]
figure = "eco_instances"
value = "cells_added + cells_moved"
max = 300

# release 1.1: static IR drop no higher than release 1.0's 1.85% (aim
# 1.75%)
[[goal]]
figure = "ir_drop_pct"
max = 1.85

# release 1.1 aims that the layout misses after three attempts each (run
# record clock-trees): register latency 25% below release 1.0's 0.6597 ns
# (0.4948 ns) and power 5% below its 506.4 mW (481.1 mW). The bounds hold
# release 1.0's figures, so that neither can grow back.
[[goal]]
figure = "clock_latency_ns"
max = 0.6597

[[goal]]
figure = "power_mw"
max = 506.4
