# Partition of a speed grade: the 1.35 GHz partition's settings
# (flow/rimd_corr/config.mk), with the grade's netlist and SDC from the
# grade's build folder, which make passes as BUILD.
include $(dir $(lastword $(MAKEFILE_LIST)))../rimd_corr/config.mk
# the hooks are the partition's own
FLOW_DIR := $(PROJECT_DIR)/flow/rimd_corr
GRADE_BUILD := $(if $(filter /%,$(BUILD)),$(BUILD),$(PROJECT_DIR)/$(BUILD))

export SYNTH_NETLIST_FILES = $(GRADE_BUILD)/rimd_corr/synth/rimd_corr.v
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)
export SDC_FILE = $(GRADE_BUILD)/constraints/rimd_corr.func.sdc
export REPAIR_SDC = $(SDC_FILE)

# repair
# Flat timing across the boundary read 4 ps less than the partition's own
# sign-off on release 1.1, so the tree and global-route repairs aim at
# 15 ps, 5 ps above the grade's setup aim.
export SETUP_SLACK_MARGIN = 15

# clock tree
# The grade's placement gave a tree of 10 to 12 levels (9 to 10 in release
# 1.1) and 858 hold buffers at the tree step. With sink clusters of at most
# 30 um, trials of the tree step on the same placement inserted 255.
export CTS_ARGS += -sink_clustering_max_diameter 30

# hold
# The first layout's partition ended 0.13 ps short of the grade's 10 ps hold
# aim at FF with the level's margin of 10 ps.
export HOLD_SLACK_MARGIN = 12
