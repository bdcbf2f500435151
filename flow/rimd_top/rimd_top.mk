LEVELS += rimd_top
rimd_top_MACROS := fakeram7_256x256 fakeregfile_64x64

# correlator partition
# The top sees rimd_corr through its timing view, which takes the place of its
# RTL in synthesis. Until the partition has written its views, a stand-in of
# the planned size carries its port budgets.
rimd_top_STANDIN := $(BUILD)/rimd_top/standin
rimd_top_CORR_LIB = $(firstword $(wildcard $(BUILD)/rimd_corr/views/rimd_corr_ss.lib) $(rimd_top_STANDIN)/rimd_corr_ss.lib)

$(rimd_top_STANDIN)/rimd_corr.lef $(rimd_top_STANDIN)/rimd_corr_ss.lib &: flow/rimd_top/partition_standin.tcl doc/interface.rst $(wildcard flow/rimd_corr/config.mk)
	tclsh flow/rimd_top/partition_standin.tcl doc/interface.rst flow/rimd_corr/config.mk $(rimd_top_STANDIN)

$(BUILD)/rimd_top/stamps/synth.hash $(BUILD)/rimd_top/synth/rimd_top.v: rimd_top_SS_LIBS += $(rimd_top_CORR_LIB)
$(BUILD)/rimd_top/synth/rimd_top.v: $(rimd_top_STANDIN)/rimd_corr_ss.lib $(rimd_top_STANDIN)/rimd_corr.lef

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
