# Speed grade GRADE (make GRADE=f145 ...): the levels of the 1.35 GHz block,
# built from the same RTL, outline and pins into BUILD (build/f145), signed
# off as LEVEL_GRADE (signoff/rimd_corr_f145.toml, rimd_top_f145.toml).
#
# What differs from the 1.35 GHz build:
# - the functional SDC of each level is written from the level's SDC with the
#   period that the grade's sign-off configuration gives clk
#   (scripts/grade_sdc.py); nothing else in it changes, and the shift SDC is
#   the level's own;
# - the stock flow reads flow/grade/LEVEL.mk, which takes the level's
#   settings and adds the grade's;
# - the top reads the grade's partition views from BUILD.
# The 1.35 GHz levels' stamps do not see these files, so they stay as they
# were.

GRADE_LEVELS := rimd_corr rimd_top

define GRADE_RULES
$(1)_SIGNOFF := signoff/$(1)_$(GRADE).toml
$(1)_SDC := $(BUILD)/constraints/$(1).func.sdc
$(1)_CONFIG := flow/grade/$(1).mk
$(1)_GRADE_FILES := flow/grade/$(1).mk $(wildcard flow/grade/$(1)_*.tcl)
$(1)_ORFS_VARS := BUILD=$(ROOT)/$(BUILD) GRADE=$(GRADE)

$(BUILD)/constraints/$(1).func.sdc: constraints/$(1).func.sdc signoff/$(1)_$(GRADE).toml \
	signoff/$(1)_$(GRADE).limits.toml scripts/grade_sdc.py
	$(PYTHON) scripts/grade_sdc.py --config signoff/$(1)_$(GRADE).toml constraints/$(1).func.sdc $$@

$(BUILD)/$(1)/stamps/synth.hash $(BUILD)/$(1)/stamps/floorplan.hash: $(BUILD)/constraints/$(1).func.sdc

# the hand-off reads both modes' SDC from one folder
$(BUILD)/constraints/$(1).shift.sdc: constraints/$(1).shift.sdc
	@mkdir -p $$(@D)
	cp $$< $$@
endef
$(foreach level,$(GRADE_LEVELS),$(eval $(call GRADE_RULES,$(level))))

.PHONY: grade-sdc grade-checks
grade-sdc: $(foreach level,$(GRADE_LEVELS),$($(level)_SDC) $(BUILD)/constraints/$(level).shift.sdc)
HANDOFF_CONSTRAINTS_base := $(BUILD)/constraints

# Setup at SS at the grade's period, of the routed layouts in MEASURE_BUILD:
# the 1.35 GHz build by default (the figures before), or the grade's own
# (MEASURE_BUILD=$(BUILD)). Each level alone, with the partition's timing
# view at the top, and both flat (the copies that check-flat writes into
# MEASURE_BUILD/flat/inputs). Failing endpoints by unit and class in
# classes.rpt (scripts/grade_classes.py).
MEASURE_BUILD ?= build
MEASURE_DIR = $(BUILD)/measure/$(subst /,_,$(MEASURE_BUILD))
grade_period = $(shell sed -n 's/^set clk_period \([0-9.]*\)$$/\1/p' $(1))
measure_cmd = ( mkdir -p $(1) && env MEASURE_OUT=$(1) MEASURE_TOP=$(2) MEASURE_LIBS='$(strip $(3))' \
	MEASURE_NETLISTS='$(strip $(4))' MEASURE_SPEF=$(strip $(5)) MEASURE_SDC=$(strip $(6)) \
	MEASURE_PERIOD=$(call grade_period,$(strip $(6))) $(7) \
	sta -no_init -no_splash -threads 4 -exit flow/grade/measure_timing.tcl > $(1)/sta.log 2>&1 \
	|| { tail -5 $(1)/sta.log; exit 2; } ) && \
	$(PYTHON) scripts/grade_classes.py $(1)/summary.rpt $(1)/paths.json --top $(2) -o $(1)/classes.rpt \
	  --title "$(strip $(8)) at $(call grade_period,$(strip $(6))) ps ($(MEASURE_BUILD))"
MEASURE_SS_LIBS = $(call vt_libs,SS,LVT RVT SLVT) $(FLAT_MEMORIES)
measure_results = $(MEASURE_BUILD)/$(1)/orfs/results/asap7/$(1)/base

.PHONY: grade-measure
grade-measure: $(MEASURE_DIR)/rimd_corr/classes.rpt $(MEASURE_DIR)/rimd_top/classes.rpt $(MEASURE_DIR)/flat/classes.rpt

$(MEASURE_DIR)/rimd_corr/classes.rpt: $(rimd_corr_SDC) flow/grade/measure_timing.tcl scripts/grade_classes.py \
	$(call measure_results,rimd_corr)/6_final.v $(call measure_results,rimd_corr)/6_final.spef
	$(call measure_cmd,$(@D),rimd_corr,$(MEASURE_SS_LIBS),$(call measure_results,rimd_corr)/6_final.v,\
	  $(call measure_results,rimd_corr)/6_final.spef,$(rimd_corr_SDC),,rimd_corr)

$(MEASURE_DIR)/rimd_top/classes.rpt: $(rimd_top_SDC) flow/grade/measure_timing.tcl scripts/grade_classes.py \
	$(call measure_results,rimd_top)/6_final.v $(call measure_results,rimd_top)/6_final.spef
	$(call measure_cmd,$(@D),rimd_top,$(MEASURE_SS_LIBS) $(MEASURE_BUILD)/rimd_corr/views/rimd_corr_ss.lib,\
	  $(call measure_results,rimd_top)/6_final.v,$(call measure_results,rimd_top)/6_final.spef,$(rimd_top_SDC),,\
	  rimd_top with the partition's timing view)

$(MEASURE_DIR)/flat/classes.rpt: $(rimd_top_SDC) $(rimd_corr_SDC) flow/grade/measure_timing.tcl scripts/grade_classes.py \
	$(addprefix $(MEASURE_BUILD)/flat/inputs/,rimd_corr.v rimd_corr.spef rimd_top.v rimd_top.spef)
	$(call measure_cmd,$(@D),rimd_top,$(MEASURE_SS_LIBS),\
	  $(MEASURE_BUILD)/flat/inputs/rimd_corr.v $(MEASURE_BUILD)/flat/inputs/rimd_top.v,\
	  $(MEASURE_BUILD)/flat/inputs/rimd_top.spef,$(rimd_top_SDC),\
	  MEASURE_PARTITION_SPEF=$(MEASURE_BUILD)/flat/inputs/rimd_corr.spef MEASURE_PARTITION_PATHS='$(FLAT_PATHS)' \
	  MEASURE_PARTITION_SDC=$(rimd_corr_SDC),rimd_top with four rimd_corr flat)

# the grade's own checks: those of the 1.35 GHz block that read the layouts,
# and the grade's aims
GRADE_AIMS_ARGS := --hold-aims 1800 3108 --level-cells-aims 67578 39736 --slack-aim 10
grade-checks: check-selftest check-floorplan check-slvt check-slvt-routed $(addprefix check-route-,$(LEVELS)) \
	check-scan-corr check-scan-top check-scan-selftest check-flat check-flat-selftest \
	check-partition-taps check-partition-taps-selftest check-grade-aims grade-selftest

.PHONY: check-grade-aims grade-selftest check-slvt-routed

# the grade's Vt repair runs after placement too, so the routed layout's
# share is read as well
check-slvt-routed: $(BUILD)/rimd_corr/route.done $(BUILD)/rimd_top/route.done
	$(PYTHON) scripts/slvt_share.py $(BUILD)/rimd_corr/final.def
	$(PYTHON) scripts/slvt_share.py $(BUILD)/rimd_top/final.def

check-grade-aims: $(BUILD)/rimd_corr/hold_classes.rpt $(BUILD)/rimd_top/hold_classes.rpt check-flat
	$(call check_aims_cmd,$(addprefix $(BUILD)/rimd_corr/,hold_classes.rpt grt_summary.rpt final.def),\
	  $(addprefix $(BUILD)/rimd_top/,hold_classes.rpt grt_summary.rpt final.def)) $(GRADE_AIMS_ARGS) \
	  $(foreach run,$(FLAT_RUNS),--flat $(FLAT_DIR)/$(run)/summary.rpt) \
	  --pending signoff/pending --pending-prefix aims_$(GRADE).

GRADE_CASES := tests/cases/grade
grade-selftest:
	@mkdir -p $(BUILD)/checks
	@$(call expect_exit,0,$(PYTHON) scripts/grade_sdc.py --config $(GRADE_CASES)/func_period.toml \
	  $(GRADE_CASES)/one_period.sdc $(BUILD)/checks/grade_sdc_good.sdc,grade_sdc_good_case)
	@grep -qx 'set clk_period 689.6' $(BUILD)/checks/grade_sdc_good.sdc
	@$(call expect_exit,2,$(PYTHON) scripts/grade_sdc.py --config $(GRADE_CASES)/func_period.toml \
	  $(GRADE_CASES)/two_periods.sdc $(BUILD)/checks/grade_sdc_bad.sdc,grade_sdc_two_periods)
	@$(call expect_exit,2,$(PYTHON) scripts/grade_sdc.py --config $(GRADE_CASES)/func_period.toml \
	  $(GRADE_CASES)/no_period.sdc $(BUILD)/checks/grade_sdc_bad.sdc,grade_sdc_no_variable)
	@$(call expect_exit,2,$(PYTHON) scripts/grade_sdc.py --config $(GRADE_CASES)/no_func_period.toml \
	  $(GRADE_CASES)/one_period.sdc $(BUILD)/checks/grade_sdc_bad.sdc,grade_sdc_no_func_period)
	@$(call expect_exit,2,$(PYTHON) scripts/grade_sdc.py --config $(GRADE_CASES)/conflict.toml \
	  $(GRADE_CASES)/one_period.sdc $(BUILD)/checks/grade_sdc_bad.sdc,grade_sdc_conflict)
	@$(call expect_exit,2,$(PYTHON) scripts/grade_sdc.py --config $(GRADE_CASES)/missing.toml \
	  $(GRADE_CASES)/one_period.sdc $(BUILD)/checks/grade_sdc_bad.sdc,grade_sdc_missing_config)
	@$(call expect_exit,0,$(PYTHON) scripts/grade_classes.py $(GRADE_CASES)/one_path.rpt $(GRADE_CASES)/one_path.json \
	  --top rimd_top --title case -o $(BUILD)/checks/grade_classes.rpt,grade_classes_good_case)
	@$(call expect_exit,2,$(PYTHON) scripts/grade_classes.py $(GRADE_CASES)/count_mismatch.rpt \
	  $(GRADE_CASES)/one_path.json --top rimd_top --title case -o $(BUILD)/checks/grade_classes.rpt,grade_classes_count)
	@$(call expect_exit,2,$(PYTHON) scripts/grade_classes.py $(GRADE_CASES)/one_path.rpt \
	  $(GRADE_CASES)/truncated.json --top rimd_top --title case -o $(BUILD)/checks/grade_classes.rpt,grade_classes_truncated)

# layout pictures of the grade's routed levels
.PHONY: grade-images
grade-images: doc/rimd_corr_$(GRADE).png doc/rimd_top_$(GRADE).png

doc/rimd_corr_$(GRADE).png: $(BUILD)/rimd_corr/rimd_corr.png
	convert $< -resize 600x -colors 32 $@

doc/rimd_top_$(GRADE).png: $(BUILD)/rimd_top/rimd_top.png
	convert $< -resize 1200x -colors 64 $@
