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
