# Top of a speed grade: the 1.35 GHz top's settings (flow/rimd_top/config.mk),
# which read the netlist and the partition's views from the build folder that
# make passes as BUILD, with the grade's SDC from there.
include $(dir $(lastword $(MAKEFILE_LIST)))../rimd_top/config.mk

export SDC_FILE = $(RIMD_BUILD)/constraints/rimd_top.func.sdc
export LEVEL_SDC = $(SDC_FILE)

# repair
# The stream inputs' paths take their 300 ps port budgets from the registers'
# mean arrival, and one of them missed by 10.5 ps at 689.6 ps on release
# 1.1's top, so the tree and global-route repairs aim at the grade's 10 ps.
export SETUP_SLACK_MARGIN = 10

# Setup repair at placement can remove the input buffer of a port, which
# sign-off wants at every port, so the grade's placement hook puts one back.
export POST_DETAIL_PLACE_TCL = $(RIMD_ROOT)/flow/grade/rimd_top_detail_place.tcl
