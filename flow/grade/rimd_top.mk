# Top of a speed grade: the 1.35 GHz top's settings (flow/rimd_top/config.mk),
# which read the netlist and the partition's views from the build folder that
# make passes as BUILD, with the grade's SDC from there.
include $(dir $(lastword $(MAKEFILE_LIST)))../rimd_top/config.mk

export SDC_FILE = $(RIMD_BUILD)/constraints/rimd_top.func.sdc
export LEVEL_SDC = $(SDC_FILE)
