RIMD_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
RIMD_TOP_FLOW := $(RIMD_ROOT)/flow/rimd_top

# make's BUILD folder, so that a second build beside the main one reads its
# own netlist and partition views
RIMD_BUILD := $(if $(filter /%,$(BUILD)),$(BUILD),$(RIMD_ROOT)/$(or $(BUILD),build))

export DESIGN_NAME = rimd_top
export PLATFORM = asap7
export VERILOG_FILES = $(RIMD_BUILD)/rimd_top/synth/rimd_top.v
export SDC_FILE = $(RIMD_ROOT)/constraints/rimd_top.func.sdc
export LEVEL_SDC = $(SDC_FILE)

# libraries
# The first Vt gives the flip-flops and the clock tree.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_ASAP7*
export RIMD_ROOT
export LAYER_PARASITICS_FILE = $(RIMD_TOP_FLOW)/rc.tcl

# macros
# The partition comes from its own build once that has written its views,
# and from the stand-in of the planned size before.
RIMD_CORR_VIEWS := $(RIMD_BUILD)/rimd_corr/views
RIMD_CORR_STANDIN := $(RIMD_BUILD)/rimd_top/standin
RIMD_CORR_LEF := $(firstword $(wildcard $(RIMD_CORR_VIEWS)/rimd_corr.lef) $(RIMD_CORR_STANDIN)/rimd_corr.lef)
RIMD_CORR_LIB := $(firstword $(wildcard $(RIMD_CORR_VIEWS)/rimd_corr_ss.lib) $(RIMD_CORR_STANDIN)/rimd_corr_ss.lib)
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x256.lef \
	$(PLATFORM_DIR)/lef/fakeregfile_64x64.lef \
	$(RIMD_CORR_LEF)
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib \
	$(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib \
	$(RIMD_CORR_LIB)
# The SRAMs have no layout in the platform, and the partition's comes from
# its routed build.
export GDS_ALLOW_EMPTY = fake.*
export ADDITIONAL_GDS = $(RIMD_BUILD)/rimd_corr/orfs/results/asap7/rimd_corr/base/6_final.gds

# floorplan
# The outline follows the partition's abstract: four partitions in a row with
# channels of 10 to 10.15 um, 2.16 um below them and 2 um of halo above, then
# the strip of 97.92 um (84 um SRAMs, an 8.16 um channel-register band under
# them and room for the stream registers above) and 1.08 um of margin. The
# width is twice the height, and at least the row with 4 um either side.
# The outline is frozen; inside it the strip now starts STRIP_GAP above the
# partitions, with its SRAMs SRAM_BAND above the strip's edge.
RIMD_CORR_SIZE := $(shell awk '/^ *SIZE/ {print $$2, $$4; exit}' $(RIMD_CORR_LEF) 2>/dev/null)
RIMD_TOP_OUTLINE := $(shell echo $(RIMD_CORR_SIZE) | awk '{ \
	height = 2.16 + $$2 + 2.0 + 97.92 + 1.08; \
	row = 4 * $$1 + 3 * 10.15 + 8.0; \
	width = (2 * height > row) ? 2 * height : row; \
	printf "%.2f %.2f", width, height }')
export DIE_AREA = 0 0 $(RIMD_TOP_OUTLINE)
export CORE_AREA = 1.08 1.08 $(shell echo $(RIMD_TOP_OUTLINE) | awk '{printf "%.3f %.3f", $$1 - 1.08, $$2 - 1.08}')
export POST_FLOORPLAN_TCL = $(RIMD_ROOT)/flow/common/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(RIMD_TOP_FLOW)/floorplan.tcl
# The partitions' pins and the channel registers below the SRAMs crowded
# the horizontal layers in 2 um of gap and an 8.16 um band; 4 um and
# 10.8 um cut global routing's overflow by two thirds.
export SRAM_BAND = 10.8
export STRIP_GAP = 4.0
# The register file stands farthest from the bumps and sets the top's
# worst drop; 32 um above the strip's edge it sits 6 um nearer the bump row
# below it than at 40 um, and the drop on VDD fell from 1.86% to 1.80%.
export REGFILE_RISE = 32.0
export IO_CONSTRAINTS = $(RIMD_TOP_FLOW)/pins.tcl
export PDN_TCL = $(RIMD_TOP_FLOW)/pdn.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
# The top's taps are the partition's RVT cell. Sign-off's well item counts
# only the tap master that the top places, so with the LVT tap the
# partitions' taps went uncounted.
export TAP_CELL_NAME = TAPCELL_ASAP7_75t_R

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# placement
# The strip holds about 50,000 um2 of free rows for the top's logic. The
# density is for the strip alone.
export PLACE_DENSITY = 0.45
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export SKIP_REPORT_METRICS = 1
export POST_DETAIL_PLACE_TCL = $(RIMD_TOP_FLOW)/detail_place.tcl
export TNS_END_PERCENT = 100

# scan
# Chains 0 to 47 run through the partitions. The top's own clk flops take
# chains 48 to 56 and its hclk flops chain 57.
export POST_GLOBAL_PLACE_TCL = $(RIMD_TOP_FLOW)/scan_stitch.tcl
export SCAN_FIRST_CHAIN = 48
export SCAN_CLK_CHAINS = 9
export SCAN_CHAIN_LIMIT = 1500

# corners
# Placement is judged at SS alone. From the clock tree on, repair looks at SS
# for setup and FF for hold, so the stock flow's steps from there and the
# stage reports (which set STAGE) load both corners. The SRAM views are
# typical only and stand in both lists.
RIMD_CORR_FAST_LIB := $(firstword $(wildcard $(RIMD_CORR_VIEWS)/rimd_corr_ff.lib) $(RIMD_CORR_STANDIN)/rimd_corr_ff.lib)
RIMD_TOP_MEMORY_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
ifneq ($(filter do-cts do-4% do-5% do-6% do-finish,$(MAKECMDGOALS))$(STAGE),)
export CORNERS = slow fast
endif
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(RIMD_TOP_MEMORY_LIBS) $(RIMD_CORR_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(RIMD_TOP_MEMORY_LIBS) $(RIMD_CORR_FAST_LIB)

# clock tree
# The tree is built of SLVT buffers, with its trunks on M5 to M7, and every
# clock gate is sized up to the strongest gate. The SRAM clock pins are
# taken off before the tree and joined to its register leaves after it.
export PRE_CTS_TCL = $(RIMD_TOP_FLOW)/pre_cts.tcl
export POST_CTS_TCL = $(RIMD_TOP_FLOW)/cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_ARGS = -buf_list {BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL} -max_skew 60 -apply_ndr half
export CLOCK_GATE_CELL = ICGx8DC_ASAP7_75t_SL
# Hold is repaired to 10 ps behind the tree. Global routing mends only what
# misses, since its wire estimate moves the clock arrivals by up to 40 ps
# either way from the routed ones, and the last repair after detailed
# routing aims at ROUTED_HOLD_MARGIN against sign-off's reference register.
ifneq ($(filter do-5_1_grt,$(MAKECMDGOALS)),)
export HOLD_SLACK_MARGIN = -1
else
export HOLD_SLACK_MARGIN = 10
endif
# SRAM clocks lead the registers that write them at FF (flow/common/sram_clock.tcl)
export SRAM_CLOCK_LEAD = 70
export MIN_CLK_ROUTING_LAYER = M5

# routing
export PRE_GLOBAL_ROUTE_TCL = $(RIMD_TOP_FLOW)/global_route.tcl
# After detailed routing, hold is repaired once more against the reference
# register that sign-off picks on the routed tree (tools/route_repair.tcl).
export OR_SEED = 1
export ROUTED_HOLD_MARGIN = 10
export ROUTED_SETUP_MARGIN = 15
