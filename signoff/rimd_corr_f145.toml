# 1.45 GHz speed grade of rimd_corr (Puyo-RIMD architecture, speed grade
# 1.45 GHz): the same checks as signoff/rimd_corr.toml, on the grade's
# build folder (build/f145), with the functional SDC that make writes
# from constraints/rimd_corr.func.sdc at the period of the grade's limits
# (scripts/grade_sdc.py)
include = "signoff/rimd_corr_f145.limits.toml"
design = "designs/rimd_corr.json"

[files]
synth = "build/f145/rimd_corr/synth/rimd_corr.v"
def = "build/f145/rimd_corr/final.def"
gds = "build/f145/rimd_corr/orfs/results/asap7/rimd_corr/base/6_final.gds"

# port budgets of the partition, derived in the partition's SDC from the
# channel registers of the top, whose clock-to-output at FF bounds the
# earliest change at a functional input
[[timing.port]]
name = ["*"]
input_ns = [0.02, 0.25]
output_ns = [0.0, 0.25]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# scan and reset inputs come straight from the top's ports
[[timing.port]]
name = ["scan_*", "test_mode", "rst_n"]
input_ns = [0.0, 0.25]
output_ns = [0.0, 0.25]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[mode]]
name = "func"
sdc = ["build/f145/constraints/rimd_corr.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rimd_corr.shift.sdc"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

# macros of the top, which the partition's bench runs around it
[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]

# test port that the partition's logic does not read
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "test_mode belongs to the partition's test interface (Puyo-RIMD interface, partition ports), but the partition's clock gates and scan multiplexers take scan_en alone, so no cell inside reads it"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[power]
mode = "func"
# The bench runs at the design description's 740.7 ps unless told, and
# power is read at the SDC's period, so the workload runs at 689.6 ps.
workload = "test=workload +period_ns=0.6896"

# the grade's aims: setup slack at SS and hold slack at FF of at least
# 10 ps in both modes
[[goal]]
figure = "setup_slack_ns"
min = 0.010

[[goal]]
figure = "hold_slack_ns"
min = 0.010
