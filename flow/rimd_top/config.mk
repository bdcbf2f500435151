RIMD_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
RIMD_TOP_FLOW := $(RIMD_ROOT)/flow/rimd_top

export DESIGN_NAME = rimd_top
export PLATFORM = asap7
export VERILOG_FILES = $(RIMD_ROOT)/build/rimd_top/synth/rimd_top.v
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
RIMD_CORR_VIEWS := $(RIMD_ROOT)/build/rimd_corr/views
RIMD_CORR_STANDIN := $(RIMD_ROOT)/build/rimd_top/standin
RIMD_CORR_LEF := $(firstword $(wildcard $(RIMD_CORR_VIEWS)/rimd_corr.lef) $(RIMD_CORR_STANDIN)/rimd_corr.lef)
RIMD_CORR_LIB := $(firstword $(wildcard $(RIMD_CORR_VIEWS)/rimd_corr_ss.lib) $(RIMD_CORR_STANDIN)/rimd_corr_ss.lib)
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x256.lef \
	$(PLATFORM_DIR)/lef/fakeregfile_64x64.lef \
	$(RIMD_CORR_LEF)
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib \
	$(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib \
	$(RIMD_CORR_LIB)
export GDS_ALLOW_EMPTY = fakeram.* fakeregfile.*

# floorplan
# The outline follows the partition's abstract: four partitions in a row with
# channels of 10 to 10.15 um, 2.16 um below them and 2 um of halo above, then
# the strip of 97.92 um (84 um SRAMs, an 8.16 um channel-register band under
# them and room for the stream registers above) and 1.08 um of margin. The
# width is twice the height, and at least the row with 4 um either side.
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
export IO_CONSTRAINTS = $(RIMD_TOP_FLOW)/pins.tcl
export PDN_TCL = $(RIMD_TOP_FLOW)/pdn.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2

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

# clock tree
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 10
