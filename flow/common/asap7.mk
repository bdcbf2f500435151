# ASAP7 libraries and cell rules shared by every level

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
SDC_HELPER_DIR := /opt/signoff

# $(call vt_libs,corner,vt list) with corner SS, TT or FF and vt LVT, RVT or SLVT
vt_tag = $(patsubst %VT,%,$(1))
vt_libs = $(foreach vt,$(2),$(sort $(foreach group,AO INVBUF OA SEQ SIMPLE,\
	$(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(call vt_tag,$(vt))VT_$(1)_nldm_*.lib*))))

# macro views, typical only
macro_lib = $(LIB_DIR)/$(1).lib
macro_lef = $(PLATFORM_DIR)/lef/$(1).lef

# DFFHQx4 has no scan twin, and scan flops come in by the swap after the
# floorplan; the rest is the platform's own list
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_ASAP7* ASYNC_DFF* DHL* DLL*

# the same for the layout, where the platform's list would otherwise win
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# the same with the delay cells (HB1xp67 to HB4xp67) free, where setup allows
# them in every repair
FLOW_DONT_USE_DELAY := *x1p*_ASAP7* [A-GI-Z]*xp*_ASAP7* HA*xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
