# ECO revision on the routed base layouts
# ECO_PATCHES may name other patches, in the order in which they apply.

ECO := $(BUILD)/eco
ECO_TREE := $(ECO)/src
ECO_STAMPS := $(ECO)/stamps
ECO_PATCHES ?= eco/rimd_corr.patch eco/rimd_top.patch
ECO_LEVELS := rimd_corr rimd_top

.PHONY: eco eco-tree eco-synth eco-layout eco-equiv eco-scan signoff-eco

eco: eco-layout eco-equiv eco-scan

# patched copy
# patch applies with no fuzz, so a patch that no longer fits stops here.
# The copy's cases are those of the ECO revision.
$(ECO_STAMPS)/tree.hash: FORCE
	@$(STAMP) $@ $(ECO_PATCHES) flow/eco/eco_design.py --text "$$(git rev-parse HEAD^{tree})"

$(ECO)/tree.done: $(ECO_STAMPS)/tree.hash
	rm -rf $(ECO_TREE) $(ECO)/designs && mkdir -p $(ECO_TREE)
	git archive HEAD | tar -x -C $(ECO_TREE)
	@for patch in $(ECO_PATCHES); do \
	  echo "patch $$patch"; \
	  patch -p1 -F0 --batch --no-backup-if-mismatch -d $(ECO_TREE) < $$patch \
	    || { echo "$$patch does not apply to HEAD"; exit 1; }; \
	done
	cd $(ECO_TREE) && $(PYTHON) tests/cases/gen_cases.py --eco > ../cases.log
	$(PYTHON) flow/eco/eco_design.py $(ECO_TREE) $(ECO)/designs $(ECO_LEVELS)
	touch $@

eco-tree: $(ECO)/tree.done

# synthesis of each level's patched RTL, as for the base
eco_json = $(ECO)/designs/$(1).json

define ECO_SYNTH
$(1)_ECO_FILES = $$(call json_files,$(call eco_json,$(1)))
$(1)_ECO_NETLIST := $(ECO)/$(1)/synth/$(1).v

$(ECO_STAMPS)/$(1)_synth.hash: $(ECO)/tree.done FORCE
	@$$(STAMP) $$@ $$($(1)_ECO_FILES) $$($(1)_ECO_VIEWS_READ) $$($(1)_SDC) tools/synth.tcl tools/tools.mk \
	  flow/common/asap7.mk --text "$$($(1)_VT) | $$(SYNTH_DONT_USE) | $$($(1)_ECO_SS_LIBS)"

$$($(1)_ECO_NETLIST): $(ECO_STAMPS)/$(1)_synth.hash
	@mkdir -p $$(@D)/reports
	@echo "synthesis of $(1), ECO revision"
	$$(call synth_cmd,$(1),$$($(1)_ECO_FILES),$$($(1)_SDC),$$($(1)_ECO_SS_LIBS),$$@,$$(@D)/reports)
	$$(call counts_cmd,$$@,$(1),$$($(1)_ECO_SS_LIBS),$$(@D)/reports/counts.rpt)
	@grep -i "total\|cells" $$(@D)/reports/counts.rpt | tail -3
endef

# The ECO top is synthesized against the ECO partition's timing view.
rimd_corr_ECO_SS_LIBS = $(rimd_corr_SS_LIBS)
rimd_top_ECO_VIEWS_READ = $(ECO)/rimd_corr/views/rimd_corr_ss.lib
rimd_top_ECO_SS_LIBS = $(rimd_top_SS_LIBS) $(rimd_top_ECO_VIEWS_READ)

$(foreach level,$(ECO_LEVELS),$(eval $(call ECO_SYNTH,$(level))))

eco-synth: $(foreach level,$(ECO_LEVELS),$($(level)_ECO_NETLIST))

# ECO layout of each level
# The changed cones come from comparing the base and ECO netlists by
# simulation (flow/eco/eco_cones.py), and go into a copy of the routed base
# database (flow/eco/eco_layout.tcl). The stock flow then writes the final
# netlist, parasitics and merged GDS, as for the base.
ECO_LEFS = $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
ECO_CELL_LIBS = $(filter-out $(LIB_DIR)/asap7sc7p5t_SEQ%,$(call vt_libs,SS,LVT RVT SLVT))
ECO_LIMIT ?= 300

rimd_corr_ECO_MACRO_LEFS = $(foreach macro,$(rimd_corr_MACROS),$(call macro_lef,$(macro)))
rimd_top_ECO_MACRO_LEFS = $(foreach macro,$(rimd_top_MACROS),$(call macro_lef,$(macro))) \
	$(ECO)/rimd_corr/views/rimd_corr.lef
rimd_top_ECO_INPUTS = $(addprefix $(ECO)/rimd_corr/views/rimd_corr,.lef _ss.lib _ff.lib _tt.lib) \
	$(ECO)/rimd_corr/orfs/results/asap7/rimd_corr/base/6_final.gds

define ECO_LAYOUT
$(1)_ECO_WORK := $(ROOT)/$(ECO)/$(1)/orfs
$(1)_ECO_RESULTS := $$($(1)_ECO_WORK)/results/asap7/$(1)/base
$(1)_ECO_START := $$($(1)_RESULTS)/6_final.odb
$(1)_ECO_ORFS = $$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(ROOT)/flow/$(1)/config.mk WORK_HOME=$$($(1)_ECO_WORK) BUILD=$(ECO) \
	NUM_CORES=$(ROUTE_THREADS) DONT_USE_CELLS='$(FLOW_DONT_USE)' $(ORFS_TOOL_VARS)

# The routing threads stay out of the stamp: the ECO layouts come out the
# same at 4 and 8, and a make with another count would write the layout and
# its GDS again under a sign-off run that reads them.
$(ECO_STAMPS)/$(1)_layout.hash: $(ECO_STAMPS)/$(1)_synth.hash $$($(1)_ECO_NETLIST) FORCE
	@$$(STAMP) $$@ $$< $$($(1)_ECO_NETLIST) $$($(1)_NETLIST) $$($(1)_ECO_START) $$($(1)_RESULTS)/6_final.sdc \
	  $$($(1)_ECO_MACRO_LEFS) $$($(1)_ECO_INPUTS) $$($(1)_STAGE_FILES) $$($(1)_SDC) \
	  flow/eco/eco_cones.py flow/eco/eco_layout.tcl \
	  flow/common/stage_report.tcl --text "$(ECO_LIMIT)"

$(ECO)/$(1)/layout.done: $(ECO_STAMPS)/$(1)_layout.hash
	@rm -rf $$($(1)_ECO_WORK) && mkdir -p $$($(1)_ECO_RESULTS)
	$(PYTHON) flow/eco/eco_cones.py --top $(1) --base $$($(1)_NETLIST) --eco $$($(1)_ECO_NETLIST) \
	  $$(addprefix --lef ,$$(ECO_LEFS) $$($(1)_ECO_MACRO_LEFS)) $$(addprefix --lib ,$$(ECO_CELL_LIBS)) \
	  --limit $(ECO_LIMIT) --edits $(ECO)/$(1)/edits.tcl --report $(ECO)/$(1)/cones.rpt
	cp $$($(1)_RESULTS)/6_final.sdc $$($(1)_ECO_RESULTS)/6_1_fill.sdc
	cp $$($(1)_RESULTS)/6_final.sdc $$($(1)_ECO_RESULTS)/6_final.sdc
	$$($(1)_ECO_ORFS) run RUN_SCRIPT=$(ROOT)/flow/eco/eco_layout.tcl RUN_LOG_NAME_STEM=eco_layout STAGE=eco \
	  ECO_START=$$($(1)_ECO_START) ECO_EDITS=$(ROOT)/$(ECO)/$(1)/edits.tcl ECO_DIR=$(ROOT)/$(ECO)/$(1) ECO_LIMIT=$(ECO_LIMIT) \
	  LEVEL_SDC=$(ROOT)/$$($(1)_SDC) > $(ECO)/$(1)/layout.log 2>&1
	@test -s $$($(1)_ECO_RESULTS)/6_1_fill.odb || { tail -20 $(ECO)/$(1)/layout.log; exit 1; }
	$$($(1)_ECO_ORFS) do-6_report > $(ECO)/$(1)/finish.log 2>&1 || { tail -20 $(ECO)/$(1)/finish.log; exit 1; }
	$$($(1)_ECO_ORFS) do-gds > $(ECO)/$(1)/gds.log 2>&1 || { tail -20 $(ECO)/$(1)/gds.log; exit 1; }
	cp $$($(1)_ECO_RESULTS)/6_final.def $(ECO)/$(1)/final.def
	$$($(1)_ECO_ORFS) run RUN_SCRIPT=$(ROOT)/flow/common/stage_report.tcl RUN_LOG_NAME_STEM=6_summary \
	  STAGE=route STAGE_DB=6_final.odb LEVEL_DIR=$(ROOT)/$(ECO)/$(1) LEVEL_SDC=$(ROOT)/$$($(1)_SDC) > /dev/null
	@test -s $(ECO)/$(1)/route_summary.rpt
	@sed -n 1,5p $(ECO)/$(1)/eco_instances.rpt
	@cat $(ECO)/$(1)/route_summary.rpt
	touch $$@

eco-layout-$(1): $(ECO)/$(1)/layout.done
endef

$(foreach level,$(ECO_LEVELS),$(eval $(call ECO_LAYOUT,$(level))))

.PHONY: $(addprefix eco-layout-,$(ECO_LEVELS))
eco-layout: $(foreach level,$(ECO_LEVELS),$(ECO)/$(level)/layout.done)

# views of the ECO partition for the ECO top, one corner a session
rimd_corr_ECO_VIEWS := $(ECO)/rimd_corr/views
rimd_corr_ECO_VIEW_ORFS = $(rimd_corr_ECO_ORFS) CORNERS= VIEW_DB=6_final.odb VIEW_DIR=$(ROOT)/$(rimd_corr_ECO_VIEWS) \
	VIEW_SDC=$(ROOT)/$(rimd_corr_ECO_VIEWS)/rimd_corr.views.sdc

$(rimd_corr_ECO_VIEWS)/rimd_corr.views.sdc: $(ECO_STAMPS)/rimd_corr_layout.hash
	@mkdir -p $(@D)
	grep -v '^ *set_driving_cell' $(rimd_corr_SDC) > $@

$(rimd_corr_ECO_VIEWS)/rimd_corr.lef: $(ECO)/rimd_corr/layout.done
	@mkdir -p $(@D)
	$(rimd_corr_ECO_VIEW_ORFS) run RUN_SCRIPT=$(ROOT)/flow/common/write_views.tcl RUN_LOG_NAME_STEM=views_lef \
	  CORNER=WC VIEW_KIND=lef > /dev/null
	@test -s $@

$(rimd_corr_ECO_VIEWS)/rimd_corr_%.lib: $(ECO)/rimd_corr/layout.done $(rimd_corr_ECO_VIEWS)/rimd_corr.views.sdc
	@mkdir -p $(@D)
	$(rimd_corr_ECO_VIEW_ORFS) run RUN_SCRIPT=$(ROOT)/flow/common/write_views.tcl RUN_LOG_NAME_STEM=views_$* \
	  CORNER=$(VIEW_CORNER_$*) VIEW_KIND=$* > /dev/null
	@test -s $@

.PHONY: eco-views-corr
eco-views-corr: $(addprefix $(rimd_corr_ECO_VIEWS)/rimd_corr,.lef _ss.lib _ff.lib _tt.lib)

# the ECO top reads the ECO partition's views in synthesis and layout
$(ECO_STAMPS)/rimd_top_synth.hash: $(rimd_corr_ECO_VIEWS)/rimd_corr_ss.lib
$(ECO_STAMPS)/rimd_top_layout.hash: $(rimd_top_ECO_INPUTS)
$(ECO)/rimd_corr/orfs/results/asap7/rimd_corr/base/6_final.gds: $(ECO)/rimd_corr/layout.done ;

# equivalence of each routed ECO netlist with the patched RTL, as for the
# base's placed netlist: scan_en held low and the scan outputs left out
rimd_corr_ECO_EQUIV_FILES = $(rimd_corr_ECO_FILES)
rimd_corr_ECO_EQUIV_LIBS = $(rimd_corr_SS_LIBS)
rimd_top_ECO_EQUIV_FILES = $(filter-out $(addprefix $(ECO_TREE)/,$(rimd_top_CORR_RTL)),$(rimd_top_ECO_FILES))
rimd_top_ECO_EQUIV_LIBS = $(rimd_top_SS_LIBS) $(abspath $(ECO)/rimd_corr/views/rimd_corr_ss.lib)

define ECO_EQUIV
$(ECO)/$(1)/equiv/routed.pass: $(ECO)/$(1)/layout.done
	@rm -rf $$(@D) && mkdir -p $$(@D)/routed/in
	$(PYTHON) scripts/drop_ports.py $$($(1)_ECO_RESULTS)/6_final.v $$(@D)/routed/in/net.v scan_out
	cp -r $(ECO)/$(1)/synth/reports/stages $$(@D)/routed/in/stages
	$$(call equiv_ref_cmd,$(1),$$($(1)_ECO_EQUIV_FILES),$$($(1)_ECO_EQUIV_LIBS),$$(@D)/routed/in/ref.v,scan_out)
	$$(call equiv_job,$(1),$$($(1)_ECO_EQUIV_LIBS),$$($(1)_CLOCKS),scan_en: 0) > $$(@D)/routed/job.yaml
	$$(call equiv_cmd,$$$$(realpath $$(@D))/routed,job.yaml) > $$(@D)/routed/run.log 2>&1 \
	  || { tail -20 $$(@D)/routed/run.log; exit 1; }
	@tail -3 $$(@D)/routed/run.log
	touch $$@
endef

$(foreach level,$(ECO_LEVELS),$(eval $(call ECO_EQUIV,$(level))))

.PHONY: equiv-eco-corr equiv-eco-top
equiv-eco-corr: $(ECO)/rimd_corr/equiv/routed.pass
equiv-eco-top: $(ECO)/rimd_top/equiv/routed.pass
eco-equiv: equiv-eco-corr equiv-eco-top

# scan shift through every chain of the routed ECO netlists, with the
# chain lengths that the ECO step wrote
ECO_SCAN := $(ECO)/scan
eco_netlist = $($(1)_ECO_RESULTS)/6_final.v
eco_stitch_log = $(ECO)/$(1)/scan_stitch.log
eco_scan_corr_lengths = --chains 12 --stitch $(call eco_stitch_log,rimd_corr) --netlist $(call eco_netlist,rimd_corr)
eco_scan_corr_files = $(SCAN_CELLS) $(call scan_macro_models,$(rimd_corr_MACROS)) $(call eco_netlist,rimd_corr) \
	tests/scan/scan_chain_check.sv tests/scan/scan_corr_tb.sv
eco_scan_top_lengths = --chains 58 --stitch $(call eco_stitch_log,rimd_top) --netlist $(call eco_netlist,rimd_top) \
	--partitions 4 --partition-stitch $(call eco_stitch_log,rimd_corr) --partition-netlist $(call eco_netlist,rimd_corr)
eco_scan_top_files = $(SCAN_CELLS) $(call scan_macro_models,$(rimd_corr_MACROS) $(rimd_top_MACROS)) \
	$(call eco_netlist,rimd_corr) $(call eco_netlist,rimd_top) tests/scan/scan_chain_check.sv tests/scan/scan_top_tb.sv

.PHONY: check-scan-eco-corr check-scan-eco-top
check-scan-eco-corr check-scan-eco-top: SCAN_DIR := $(ECO_SCAN)

check-scan-eco-corr: $(ECO)/rimd_corr/layout.done $(SCAN_CELLS)
	@mkdir -p $(ECO_SCAN)/corr
	$(PYTHON) scripts/scan_lengths.py $(ECO_SCAN)/corr/lengths.hex $(eco_scan_corr_lengths)
	@$(call scan_run,corr,$(eco_scan_corr_files),scan_corr_tb,$(ECO_SCAN)/corr/lengths.hex)

check-scan-eco-top: $(ECO)/rimd_corr/layout.done $(ECO)/rimd_top/layout.done $(SCAN_CELLS)
	@mkdir -p $(ECO_SCAN)/top
	$(PYTHON) scripts/scan_lengths.py $(ECO_SCAN)/top/lengths.hex $(eco_scan_top_lengths)
	@$(call scan_run,top,$(eco_scan_top_files),scan_top_tb,$(ECO_SCAN)/top/lengths.hex)

eco-scan: check-scan-eco-corr check-scan-eco-top

# whole sign-off of both ECO layouts, the partition first, since the top's
# levels check reads the partition's report
signoff-eco: eco-layout check-frozen-eco
	signoff run signoff/rimd_corr_eco.toml -j $(THREADS) --out $(ECO)/signoff/rimd_corr $(SIGNOFF_ARGS)
	signoff run signoff/rimd_top_eco.toml -j $(THREADS) --out $(ECO)/signoff/rimd_top $(SIGNOFF_ARGS)

# the frozen exceptions of each ECO sign-off configuration name exactly the
# cells that its ECO layout removed or moved, read before the sign-off runs
# (a rebuilt base layout names its cells anew)
.PHONY: check-frozen-eco check-frozen-selftest
check-frozen-eco: $(foreach level,$(ECO_LEVELS),$(ECO)/$(level)/layout.done)
	$(foreach level,$(ECO_LEVELS),$(PYTHON) scripts/check_frozen_except.py \
	  signoff/$(level)_eco.toml $(ECO)/$(level)/eco_instances.rpt &&) true

FROZEN_CASES := tests/cases/frozen
frozen_cmd = $(PYTHON) scripts/check_frozen_except.py $(FROZEN_CASES)/$(1) $(FROZEN_CASES)/$(2)
check-frozen-selftest:
	@mkdir -p $(BUILD)/checks
	$(call frozen_cmd,match.toml,eco_instances.rpt)
	@$(call expect_exit,1,$(call frozen_cmd,stale.toml,eco_instances.rpt),frozen_stale)
	@$(call expect_exit,1,$(call frozen_cmd,extra.toml,eco_instances.rpt),frozen_extra)
	@$(call expect_exit,2,$(call frozen_cmd,no_frozen.toml,eco_instances.rpt),frozen_no_table)
	@$(call expect_exit,2,$(call frozen_cmd,match.toml,short.rpt),frozen_short_report)
	@$(call expect_exit,2,$(call frozen_cmd,match.toml,garbled.rpt),frozen_garbled_report)
	@$(call expect_exit,2,$(call frozen_cmd,match.toml,absent.rpt),frozen_missing_report)

# Bad cases: the comparison stops on two equal netlists and on a change over
# its limit, and the proof fails for the base's routed partition against the
# patched RTL, where the changed write enable reaches an SRAM pin. (At the
# top the change lies deep behind registers, and the same case ran for 11
# minutes to no answer, which fails the target too but shows no difference.)
.PHONY: check-eco-selftest
ECO_BAD := $(ECO)/selftest
eco_cones_corr = $(PYTHON) flow/eco/eco_cones.py --top rimd_corr --base $(rimd_corr_NETLIST) \
	$(addprefix --lef ,$(ECO_LEFS) $(rimd_corr_ECO_MACRO_LEFS)) $(addprefix --lib ,$(ECO_CELL_LIBS)) \
	--edits $(ECO_BAD)/edits.tcl --report $(ECO_BAD)/cones.rpt

check-eco-selftest: $(ECO)/rimd_corr/equiv/routed.pass
	@rm -rf $(ECO_BAD) && mkdir -p $(ECO_BAD)/in $(BUILD)/checks
	@$(call expect_exit,1,$(eco_cones_corr) --eco $(rimd_corr_NETLIST),eco_cones_no_change)
	@$(call expect_exit,1,$(eco_cones_corr) --eco $(rimd_corr_ECO_NETLIST) --limit 10,eco_cones_over_limit)
	$(PYTHON) scripts/drop_ports.py $(rimd_corr_RESULTS)/6_final.v $(ECO_BAD)/in/net.v scan_out
	cp -r $(ECO)/rimd_corr/equiv/routed/in/stages $(ECO)/rimd_corr/equiv/routed/in/ref.v* $(ECO_BAD)/in/
	cp $(ECO)/rimd_corr/equiv/routed/job.yaml $(ECO_BAD)/job.yaml
	@$(call expect_exit,1,$(call equiv_cmd,$$(realpath $(ECO_BAD)),job.yaml),eco_equiv_base_netlist)
