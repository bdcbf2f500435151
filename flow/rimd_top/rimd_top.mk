LEVELS += rimd_top
rimd_top_MACROS := fakeram7_256x256 fakeregfile_64x64
rimd_top_CLOCKS := clk hclk
rimd_top_DONT_USE := $(FLOW_DONT_USE_DELAY)
# last hold repair after detailed routing, against sign-off's reference
rimd_top_ROUTE_REPAIR := tools/route_repair.tcl

# correlator partition
# The top sees rimd_corr through its timing view, which takes the place of its
# RTL in synthesis. Until the partition has written its views, a stand-in of
# the planned size carries its port budgets.
rimd_top_STANDIN := $(BUILD)/rimd_top/standin
rimd_top_CORR_LIB = $(firstword $(wildcard $(BUILD)/rimd_corr/views/rimd_corr_ss.lib) $(rimd_top_STANDIN)/rimd_corr_ss.lib)

$(rimd_top_STANDIN)/rimd_corr.lef $(rimd_top_STANDIN)/rimd_corr_ss.lib &: flow/rimd_top/partition_standin.tcl doc/interface.rst $(wildcard flow/rimd_corr/config.mk)
	tclsh flow/rimd_top/partition_standin.tcl doc/interface.rst flow/rimd_corr/config.mk $(rimd_top_STANDIN)

$(BUILD)/rimd_top/stamps/synth.hash $(BUILD)/rimd_top/synth/rimd_top.v: rimd_top_SS_LIBS += $(rimd_top_CORR_LIB)

# The partition's views enter the top's stamp by content, so that a partition
# rebuilt with another tree builds the top again against its new insertion
# delay.
rimd_top_VIEW_INPUTS = $(wildcard $(addprefix $(BUILD)/rimd_corr/views/rimd_corr,.lef _ss.lib _ff.lib _tt.lib))

# The stand-in is a prerequisite only while the partition has no views, so
# that an edit of the partition's settings does not synthesize the top again.
$(BUILD)/rimd_top/synth/rimd_top.v: $(if $(wildcard $(BUILD)/rimd_corr/views/rimd_corr_ss.lib),,\
	$(rimd_top_STANDIN)/rimd_corr_ss.lib $(rimd_top_STANDIN)/rimd_corr.lef)

.PHONY: standin-top image-top
standin-top: $(rimd_top_STANDIN)/rimd_corr_ss.lib

# layout picture of the placed top, and a small copy for the documents
image-top: doc/rimd_top_placed.png

doc/rimd_top_placed.png: $(BUILD)/rimd_top/rimd_top_placed.png
	convert $< -resize 1200x -colors 64 $@

$(BUILD)/rimd_top/rimd_top_placed.png: $(BUILD)/rimd_top/placed.def flow/rimd_top/image.tcl
	QT_QPA_PLATFORM=offscreen RIMD_TOP_DEF=$< RIMD_TOP_IMAGE=$@ RIMD_TOP_LEFS="$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	  $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	  $(PLATFORM_DIR)/lef/fakeram7_256x256.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef \
	  $(firstword $(wildcard $(BUILD)/rimd_corr/views/rimd_corr.lef) $(rimd_top_STANDIN)/rimd_corr.lef)" \
	  openroad -no_init -no_splash -exit flow/rimd_top/image.tcl > $(BUILD)/rimd_top/image.log 2>&1
	@test -s $@

# layout picture of the routed top
image-top: doc/rimd_top.png

doc/rimd_top.png: $(BUILD)/rimd_top/rimd_top.png
	convert $< -resize 1200x -colors 64 $@

$(BUILD)/rimd_top/rimd_top.png: $(BUILD)/rimd_top/route.done flow/rimd_top/image_routed.tcl
	QT_QPA_PLATFORM=offscreen RIMD_TOP_DEF=$(BUILD)/rimd_top/final.def RIMD_TOP_IMAGE=$@ \
	  RIMD_TOP_LEFS="$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	  $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	  $(PLATFORM_DIR)/lef/fakeram7_256x256.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef \
	  $(BUILD)/rimd_corr/views/rimd_corr.lef" \
	  openroad -no_init -no_splash -exit flow/rimd_top/image_routed.tcl > $(BUILD)/rimd_top/image_routed.log 2>&1
	@test -s $@

# floorplan and scan targets held by the own check
rimd_top_CHECK_ARGS := --top-layer M7 --partition rimd_corr --channel 10 12 \
	--pin-map 'smp_*=north' --pin-map 'seq_*=north' --pin-map '*=west' \
	--north-order 'smp_valid,smp_ready,smp_antenna*,smp_symbol*,smp_last,smp_data*,seq_tvalid,seq_tready,seq_tdata*,seq_tdest*,seq_tlast' \
	--scan-chains 10 --scan-first 48 --scan-limit 1500 --facing pairs
rimd_top_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef \
	$(firstword $(wildcard $(BUILD)/rimd_corr/views/rimd_corr.lef) $(rimd_top_STANDIN)/rimd_corr.lef)

# equivalence at the top: the partitions are compared at their pins, through
# their timing view, so their RTL stays out of the reference
rimd_top_CORR_RTL := rtl/rimd_corr.sv rtl/rimd_corr_store.sv rtl/rimd_csa_tree.sv rtl/rimd_lane.sv \
	rtl/rimd_sram_256x128.sv rtl/rimd_sram_256x32.sv
rimd_top_EQUIV_FILES = $(filter-out $(rimd_top_CORR_RTL),$(rimd_top_FILES))
rimd_top_EQUIV_LIBS = $(rimd_top_SS_LIBS) $(abspath $(rimd_top_CORR_LIB))

# hand-off sessions read the partition's hand-off view of their own corner
rimd_top_HANDOFF_NEEDS = $(HANDOFF_DIR)/rimd_corr/rimd_corr_$(1).lib
rimd_top_HANDOFF_VARS = RIMD_CORR_LIB=$(ROOT)/$(call rimd_top_HANDOFF_NEEDS,$(1))
