FLOW_DIR := $(patsubst %/,%,$(dir $(DESIGN_CONFIG)))
export PROJECT_DIR := $(abspath $(FLOW_DIR)/../..)
RAM_LEF_DIR = $(FLOW_HOME)/platforms/asap7/lef
RAM_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM

export PLATFORM = asap7
export DESIGN_NAME = rimd_corr
export DESIGN_NICKNAME = rimd_corr

# synthesis happens outside the stock flow
export SYNTH_NETLIST_FILES = $(PROJECT_DIR)/build/rimd_corr/synth/rimd_corr.v
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)
export SDC_FILE = $(PROJECT_DIR)/constraints/rimd_corr.func.sdc

# libraries: RVT first, since it gives the flops, clock buffers and taps
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export ADDITIONAL_LEFS = $(RAM_LEF_DIR)/fakeram7_256x32.lef $(RAM_LEF_DIR)/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(RAM_LIB_DIR)/fakeram7_256x32.lib $(RAM_LIB_DIR)/fakeram_256x128.lib
export LAYER_PARASITICS_FILE = $(PROJECT_DIR)/flow/common/asap7_rc.tcl

# floorplan
# Synthesis gives 15,886 um2 of cells and macros, and the scan swap adds
# 0.073 um2 to each of the 16,424 flops: 17,083 um2 at 56% is 30,505 um2,
# laid out in the plan's 144 by 208 proportion as 145.8 by 209.79 um.
export DIE_AREA = 0 0 147.96 212.49
export CORE_AREA = 1.08 1.35 146.88 211.14
# The pins go in as a footprint script, so that the stock pin placer leaves
# them where the script put them.
export FOOTPRINT_TCL = $(FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export MACRO_PLACE_HALO = 2.16 2.16
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 2.16
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/post_pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5

# placement
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/global_place.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/detail_place.tcl
export TNS_END_PERCENT = 100
export SCAN_CHAINS = 12
export SCAN_CHAIN_LIMIT = 1500

# corners
# From the clock tree on, repair looks at SS for setup and FF for hold. The
# SRAM views are typical only and stand in both lists. The views are written
# with one corner at a time, so CORNERS can be cleared on make's command line.
export CORNERS ?= slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# clock tree
export PRE_CTS_TCL = $(FLOW_DIR)/pre_cts.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts.tcl
export REPAIR_SDC = $(PROJECT_DIR)/constraints/rimd_corr.func.sdc
export SKIP_CTS_REPAIR_TIMING = 1
# The tree is built of SLVT buffers, and every clock gate is sized up to the
# strongest gate (flow/common/clock_gates.tcl), so that a gate drives its
# registers' subtree without levels of its own (run record clock-trees). The
# top drives the clk pin early by the insertion delay at each corner.
export CTS_ARGS = -buf_list {BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL} -max_skew 30 -apply_ndr half
export CLOCK_GATE_CELL = ICGx8DC_ASAP7_75t_SL
# leaves of the registers that capture these inputs move one level up
# (flow/common/port_clock.tcl)
export EARLY_INPUTS = bc_* ld_* cfg_* part_id* dr_credit
export HOLD_SLACK_MARGIN = 10
# SRAM clocks lead the registers that write them at FF (flow/common/sram_clock.tcl)
export SRAM_CLOCK_LEAD = 45
export MIN_CLK_ROUTING_LAYER = M4

# routing
export OR_SEED = 1
