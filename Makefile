SHELL := bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:
MAKEFLAGS += --no-builtin-rules

ROOT := $(CURDIR)
# A speed grade (GRADE=f145) builds the same levels from the same RTL into a
# build folder of its own, with its own SDC, flow settings and sign-off
# configurations (flow/grade/grade.mk). Without GRADE, the 1.35 GHz block.
GRADE ?=
BUILD := build$(if $(GRADE),/$(GRADE))
THREADS ?= 4
ROUTE_THREADS ?= 8
PYTHON ?= python3
PYTHON_EXE ?= $(PYTHON)
FLOW_HOME ?= /opt/orfs/flow
STAMP := $(PYTHON) scripts/stamp.py
empty :=
space := $(empty) $(empty)
comma := ,

include flow/common/asap7.mk
include tools/tools.mk

json_files = $(shell $(PYTHON) -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
json_top = $(shell $(PYTHON) -c 'import json,sys; print(json.load(open(sys.argv[1]))["top"])' $(1))

.PHONY: all help lint bench synth floorplan place cts route views equiv early signoff clean-build tools-versions
all: lint

help:
	@echo "make lint | bench | synth-corr | floorplan-corr | place-corr | views-corr | equiv-corr"
	@echo "make early-corr | signoff-corr | check-floorplan | check-slvt | check-selftest"
	@echo "make synth LEVEL=rimd_corr (and floorplan, place, cts, route, views, equiv, early)"

tools-versions:
	@$(TOOL_VERSIONS)

# testbench

BENCH_LIST ?= tb/rimd_tb.f
BENCH_TOP ?= rimd_tb
BENCH_TESTS ?= workload
SEED ?= 1

bench:
	@mkdir -p $(BUILD)/bench
	@for test in $(BENCH_TESTS); do \
	  echo "bench $$test, seed $(SEED)"; \
	  ( $(call sim_cmd,$(BENCH_LIST),$(BENCH_TOP),$(SEED),+test=$$test +seed=$(SEED),$(BUILD)/bench/$$test.log) ) || exit 1; \
	done

# unit benches, each run name:list:top:test
UNIT_RUNS := host:host_files:rimd_host_unit_tb:unit \
	host_reset_case1:host_reset_files:rimd_host_reset_tb:case1 \
	host_reset_case2:host_reset_files:rimd_host_reset_tb:case2 \
	host_reset_control:host_reset_files:rimd_host_reset_tb:control \
	host_reset_after:host_reset_files:rimd_host_reset_tb:after \
	datapath_stream:datapath:rimd_datapath_tb:stream \
	datapath_gaps:datapath:rimd_datapath_tb:gaps \
	datapath_reset:datapath:rimd_datapath_tb:reset

.PHONY: unit
unit:
	@mkdir -p $(BUILD)/unit
	@for run in $(UNIT_RUNS); do \
	  set -- $$(echo $$run | tr ':' ' '); \
	  echo "unit $$1"; \
	  ( $(call sim_cmd,tests/unit/$$2.f,$$3,$(SEED),+test=$$4 +seed=$(SEED),$(BUILD)/unit/$$1.log) ) || exit 1; \
	  grep -q '^BENCH PASS\|^PASS rimd_host unit' $(BUILD)/unit/$$1.log || { echo "unit $$1: no pass line"; exit 1; }; \
	done

# levels
#
# Every level L has designs/L.json, constraints/L.func.sdc and L.shift.sdc,
# flow/L/config.mk and signoff/L.toml, and builds into build/L. Stage
# targets are STAGE-L and STAGE-SHORT (synth-corr), or STAGE LEVEL=L. Each
# stage keeps a stamp with the hash of its inputs in build/L/stamps and is
# redone only when that hash changes.

LEVELS := rimd_corr
rimd_corr_MACROS := fakeram7_256x32 fakeram_256x128
rimd_corr_DONT_USE := $(FLOW_DONT_USE_DELAY)
-include flow/rimd_top/rimd_top.mk
ifneq ($(GRADE),)
include flow/grade/grade.mk
endif

# lint of every level's RTL

LINT_MODELS ?= $(wildcard tb/models/*.v)

lint: $(addprefix lint-,$(LEVELS))

lint-%: FORCE
	@mkdir -p $(BUILD)/lint
	@echo "lint $*"
	@$(call lint_cmd,$(call json_top,designs/$*.json),$(call json_files,designs/$*.json),$(LINT_MODELS)) \
	  > $(BUILD)/lint/$*.log 2>&1 || { cat $(BUILD)/lint/$*.log; exit 1; }

define LEVEL_RULES
$(1)_DIR := $(BUILD)/$(1)
$(1)_STAMPS := $(BUILD)/$(1)/stamps
$(1)_FILES = $$(call json_files,designs/$(1).json)
$(1)_SDC ?= constraints/$(1).func.sdc
$(1)_SYNTH_SDC ?= $$($(1)_SDC)
$(1)_CONFIG ?= flow/$(1)/config.mk
$(1)_SIGNOFF ?= signoff/$(1).toml
$(1)_SHIFT_SDC := constraints/$(1).shift.sdc
$(1)_VT ?= LVT RVT SLVT
$(1)_DONT_USE ?= $(FLOW_DONT_USE)
$(1)_CLOCKS ?= clk
$(1)_MACROS ?=
$(1)_VIEW_INPUTS ?=
$(1)_EQUIV_FILES ?= $$($(1)_FILES)
$(1)_EQUIV_LIBS ?= $$($(1)_SS_LIBS)
$(1)_SS_LIBS = $$(call vt_libs,SS,$$($(1)_VT)) $$(foreach macro,$$($(1)_MACROS),$$(call macro_lib,$$(macro)))
$(1)_NETLIST := $(BUILD)/$(1)/synth/$(1).v
$(1)_STAGE_FILES = flow/$(1)/config.mk flow/common/asap7.mk flow/common/asap7_rc.tcl $$($(1)_GRADE_FILES)
$(1)_FLOORPLAN_FILES = $$(wildcard $$(addprefix flow/$(1)/,pins.tcl floorplan.tcl tapcell.tcl pdn.tcl post_pdn.tcl)) flow/common/scan_swap.tcl
$(1)_PLACE_FILES = $$(wildcard $$(addprefix flow/$(1)/,global_place.tcl detail_place.tcl scan_stitch.tcl clock_plan.tcl)) \
	flow/common/scan_stitch.tcl flow/common/placed_report.tcl
$(1)_CTS_FILES = $$(wildcard $$(addprefix flow/$(1)/,pre_cts.tcl cts.tcl)) flow/common/sram_clock.tcl flow/common/scan_order.tcl \
	flow/common/clock_gates.tcl flow/common/port_clock.tcl
$(1)_ROUTE_FILES = $$(wildcard $$(addprefix flow/$(1)/,global_route.tcl detail_route.tcl)) $$($(1)_ROUTE_REPAIR)
$(1)_WORK := $(ROOT)/$(BUILD)/$(1)/orfs
$(1)_RESULTS := $$($(1)_WORK)/results/asap7/$(1)/base
$(1)_ORFS = $$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(ROOT)/$$($(1)_CONFIG) WORK_HOME=$$($(1)_WORK) \
	NUM_CORES=$(THREADS) DONT_USE_CELLS='$$($(1)_DONT_USE)' $(ORFS_TOOL_VARS) $$($(1)_ORFS_VARS)
$(1)_ORFS_ROUTER = $$($(1)_ORFS) NUM_CORES=$(ROUTE_THREADS)

.PHONY: synth-$(1) floorplan-$(1) place-$(1) cts-$(1) route-$(1) views-$(1) equiv-$(1) early-$(1) signoff-$(1) hold-report-$(1) clock-report-$(1)
.PHONY: synth-$(2) floorplan-$(2) place-$(2) cts-$(2) route-$(2) views-$(2) equiv-$(2) early-$(2) signoff-$(2)

synth-$(2): synth-$(1)
floorplan-$(2): floorplan-$(1)
place-$(2): place-$(1)
cts-$(2): cts-$(1)
route-$(2): route-$(1)
views-$(2): views-$(1)
equiv-$(2): equiv-$(1)
early-$(2): early-$(1)
signoff-$(2): signoff-$(1)

# synthesis

$$($(1)_STAMPS)/synth.hash: FORCE
	@$(STAMP) $$@ $$($(1)_FILES) $$($(1)_SYNTH_SDC) tools/synth.tcl tools/tools.mk flow/common/asap7.mk $$($(1)_VIEW_INPUTS) \
	  --text "$$($(1)_VT) | $$(SYNTH_DONT_USE) | $$($(1)_SS_LIBS)"

$$($(1)_NETLIST): $$($(1)_STAMPS)/synth.hash
	@mkdir -p $$(@D)/reports
	@echo "synthesis of $(1)"
	$$(call synth_cmd,$(1),$$($(1)_FILES),$$($(1)_SYNTH_SDC),$$($(1)_SS_LIBS),$$@,$$(@D)/reports)
	$$(call counts_cmd,$$@,$(1),$$($(1)_SS_LIBS),$$(@D)/reports/counts.rpt)
	@grep -i "total\|cells" $$(@D)/reports/counts.rpt | tail -3

synth-$(1): $$($(1)_NETLIST)

# floorplan, placement, clock tree and routing in the stock flow

$$($(1)_STAMPS)/floorplan.hash: $$($(1)_STAMPS)/synth.hash FORCE
	@$(STAMP) $$@ $$< $$($(1)_STAGE_FILES) $$($(1)_FLOORPLAN_FILES) $$($(1)_SDC) --text "$(THREADS)"

$$($(1)_DIR)/floorplan.done: $$($(1)_STAMPS)/floorplan.hash $$($(1)_NETLIST)
	@mkdir -p $$($(1)_RESULTS)
	cp $$($(1)_NETLIST) $$($(1)_RESULTS)/1_2_yosys.v
	cp $$($(1)_SDC) $$($(1)_RESULTS)/1_2_yosys.sdc
	$$($(1)_ORFS) do-1_synth do-floorplan > $$($(1)_DIR)/floorplan.log 2>&1 \
	  || { tail -20 $$($(1)_DIR)/floorplan.log; exit 1; }
	touch $$@

floorplan-$(1): $$($(1)_DIR)/floorplan.done

$$($(1)_STAMPS)/place.hash: $$($(1)_STAMPS)/floorplan.hash FORCE
	@$(STAMP) $$@ $$< $$($(1)_STAGE_FILES) $$($(1)_PLACE_FILES)

$$($(1)_DIR)/placed.def: $$($(1)_STAMPS)/place.hash $$($(1)_DIR)/floorplan.done
	$$($(1)_ORFS) do-place > $$($(1)_DIR)/place.log 2>&1 || { tail -20 $$($(1)_DIR)/place.log; exit 1; }
	$$($(1)_ORFS) run RUN_SCRIPT=$(ROOT)/flow/common/placed_report.tcl RUN_LOG_NAME_STEM=3_report \
	  LEVEL_DIR=$(ROOT)/$$($(1)_DIR) LEVEL_SDC=$(ROOT)/$$($(1)_SDC) > /dev/null
	@test -s $$@
	@cat $$($(1)_DIR)/placed_summary.rpt

place-$(1): $$($(1)_DIR)/placed.def

$$($(1)_STAMPS)/cts.hash: $$($(1)_STAMPS)/place.hash FORCE
	@$(STAMP) $$@ $$< $$($(1)_STAGE_FILES) $$($(1)_CTS_FILES) $$($(1)_SHIFT_SDC)

$$($(1)_DIR)/cts.done: $$($(1)_STAMPS)/cts.hash $$($(1)_DIR)/placed.def
	$$($(1)_ORFS) do-cts > $$($(1)_DIR)/cts.log 2>&1 || { tail -20 $$($(1)_DIR)/cts.log; exit 1; }
	$$($(1)_ORFS) run RUN_SCRIPT=$(ROOT)/flow/common/stage_report.tcl RUN_LOG_NAME_STEM=4_report \
	  STAGE=cts STAGE_DB=4_cts.odb LEVEL_DIR=$(ROOT)/$$($(1)_DIR) LEVEL_SDC=$(ROOT)/$$($(1)_SDC) > /dev/null
	@cat $$($(1)_DIR)/cts_summary.rpt
	touch $$@

cts-$(1): $$($(1)_DIR)/cts.done

# Global routing is judged before the router runs, by its summary of the
# overflow and the slack at both corners.
$$($(1)_STAMPS)/route.hash: $$($(1)_STAMPS)/cts.hash FORCE
	@$(STAMP) $$@ $$< $$($(1)_STAGE_FILES) $$($(1)_ROUTE_FILES) --text "$(ROUTE_THREADS)"

$$($(1)_DIR)/grt.done: $$($(1)_STAMPS)/route.hash $$($(1)_DIR)/cts.done
	$$($(1)_ORFS) do-5_1_grt > $$($(1)_DIR)/grt.log 2>&1 || { tail -20 $$($(1)_DIR)/grt.log; exit 1; }
	$$($(1)_ORFS) run RUN_SCRIPT=$(ROOT)/flow/common/stage_report.tcl RUN_LOG_NAME_STEM=5_1_report \
	  STAGE=grt STAGE_DB=5_1_grt.odb LEVEL_DIR=$(ROOT)/$$($(1)_DIR) LEVEL_SDC=$(ROOT)/$$($(1)_SDC) > /dev/null
	@cat $$($(1)_DIR)/grt_summary.rpt
	touch $$@

$$($(1)_DIR)/route.done: $$($(1)_DIR)/grt.done
	$$($(1)_ORFS_ROUTER) do-5_2_route > $$($(1)_DIR)/route.log 2>&1 || { tail -20 $$($(1)_DIR)/route.log; exit 1; }
	$$(if $$($(1)_ROUTE_REPAIR),$$($(1)_ORFS_ROUTER) run RUN_SCRIPT=$(ROOT)/$$($(1)_ROUTE_REPAIR) \
	  RUN_LOG_NAME_STEM=5_2_repair STAGE=route LEVEL_SDC=$(ROOT)/$$($(1)_SDC) > $$($(1)_DIR)/route_repair.log 2>&1 \
	  || { tail -20 $$($(1)_DIR)/route_repair.log; exit 1; })
	$$($(1)_ORFS) do-5_3_fillcell do-5_route do-5_route.sdc do-finish > $$($(1)_DIR)/finish.log 2>&1 \
	  || { tail -20 $$($(1)_DIR)/finish.log; exit 1; }
	$$($(1)_ORFS) do-gds > $$($(1)_DIR)/gds.log 2>&1 || { tail -20 $$($(1)_DIR)/gds.log; exit 1; }
	cp $$($(1)_RESULTS)/6_final.def $$($(1)_DIR)/final.def
	$$($(1)_ORFS) run RUN_SCRIPT=$(ROOT)/flow/common/stage_report.tcl RUN_LOG_NAME_STEM=6_summary \
	  STAGE=route STAGE_DB=6_final.odb LEVEL_DIR=$(ROOT)/$$($(1)_DIR) LEVEL_SDC=$(ROOT)/$$($(1)_SDC) > /dev/null
	@cat $$($(1)_DIR)/route_summary.rpt
	touch $$@

route-$(1): $$($(1)_DIR)/route.done

# hold cells of the routed level, counted by the paths they serve
hold-report-$(1): $$($(1)_DIR)/hold_classes.rpt

$$($(1)_DIR)/hold_classes.rpt: $$($(1)_DIR)/route.done flow/common/hold_report.tcl
	HOLD_DB=$$($(1)_RESULTS)/6_final.odb HOLD_REPORT=$$@ $(PNR_EXE) -exit flow/common/hold_report.tcl > $$($(1)_DIR)/hold_report.log 2>&1 \
	  || { tail -5 $$($(1)_DIR)/hold_report.log; exit 1; }
	@cat $$@

# clock trees of the routed level, one corner a session
clock-report-$(1): $$($(1)_DIR)/clock/clock_SS.rpt $$($(1)_DIR)/clock/clock_FF.rpt

$$($(1)_DIR)/clock/clock_%.rpt: $$($(1)_DIR)/route.done flow/common/clock_report.tcl
	@mkdir -p $$(@D)
	$$($(1)_ORFS) run RUN_SCRIPT=$(ROOT)/flow/common/clock_report.tcl RUN_LOG_NAME_STEM=clock_$$* \
	  CORNERS=$$(CLOCK_CORNER_$$*) CLOCK_DB=6_final.odb CLOCK_REPORT=$(ROOT)/$$@ \
	  LEVEL_SDC=$(ROOT)/$$($(1)_SDC) > $$(@D)/clock_$$*.log 2>&1 || { tail -20 $$(@D)/clock_$$*.log; exit 1; }
	@test -s $$@

# views for the next level up from the routed layout, one corner a session
# CORNERS is cleared, so that each session loads the one corner that
# CORNER names.

$(1)_VIEW_ORFS = $$($(1)_ORFS) CORNERS= VIEW_DB=6_final.odb VIEW_DIR=$(ROOT)/$$($(1)_DIR)/views \
	VIEW_SDC=$(ROOT)/$$($(1)_DIR)/views/$(1).views.sdc

views-$(1): $$(addprefix $$($(1)_DIR)/views/$(1),.lef _ss.lib _ff.lib _tt.lib)

$$($(1)_DIR)/views/$(1).lef: $$($(1)_DIR)/route.done
	@mkdir -p $$(@D)
	$$($(1)_VIEW_ORFS) run RUN_SCRIPT=$(ROOT)/flow/common/write_views.tcl RUN_LOG_NAME_STEM=views_lef \
	  CORNER=WC VIEW_KIND=lef > /dev/null
	@test -s $$@

# the timing views would count the driving cell of the clock port into
# every arc, so they are written from a copy of the SDC without it
$$($(1)_DIR)/views/$(1).views.sdc: $$($(1)_STAMPS)/synth.hash
	@mkdir -p $$(@D)
	grep -v '^ *set_driving_cell' $$($(1)_SDC) > $$@

$$($(1)_DIR)/views/$(1)_%.lib: $$($(1)_DIR)/route.done $$($(1)_DIR)/views/$(1).views.sdc
	@mkdir -p $$(@D)
	$$($(1)_VIEW_ORFS) run RUN_SCRIPT=$(ROOT)/flow/common/write_views.tcl RUN_LOG_NAME_STEM=views_$$* \
	  CORNER=$$(VIEW_CORNER_$$*) VIEW_KIND=$$* > /dev/null
	@test -s $$@

# equivalence of the synthesized and the placed netlist with the RTL
# The check runs in the real folder behind the build link, with its inputs
# one folder below. The placed netlist has its scan chains stitched, so the
# check holds scan_en low and leaves the scan outputs out on both sides.

equiv-$(1): $$($(1)_DIR)/equiv/synth.pass $$($(1)_DIR)/equiv/placed.pass

$$($(1)_DIR)/equiv/synth.pass: $$($(1)_NETLIST)
	@rm -rf $$(@D)/synth && mkdir -p $$(@D)/synth/in
	cp $$< $$(@D)/synth/in/net.v
	cp -r $$(<D)/reports/stages $$(@D)/synth/in/stages
	$$(call equiv_ref_cmd,$(1),$$($(1)_EQUIV_FILES),$$($(1)_EQUIV_LIBS),$$(@D)/synth/in/ref.v,)
	$$(call equiv_job,$(1),$$($(1)_EQUIV_LIBS),$$($(1)_CLOCKS),) > $$(@D)/synth/job.yaml
	$$(call equiv_cmd,$$$$(realpath $$(@D))/synth,job.yaml) > $$(@D)/synth/run.log 2>&1 \
	  || { tail -20 $$(@D)/synth/run.log; exit 1; }
	@tail -3 $$(@D)/synth/run.log
	touch $$@

$$($(1)_DIR)/equiv/placed.pass: $$($(1)_DIR)/placed.def
	@rm -rf $$(@D)/placed && mkdir -p $$(@D)/placed/in
	$(PYTHON) scripts/drop_ports.py $$($(1)_DIR)/placed.v $$(@D)/placed/in/net.v scan_out
	cp -r $$($(1)_DIR)/synth/reports/stages $$(@D)/placed/in/stages
	$$(call equiv_ref_cmd,$(1),$$($(1)_EQUIV_FILES),$$($(1)_EQUIV_LIBS),$$(@D)/placed/in/ref.v,scan_out)
	$$(call equiv_job,$(1),$$($(1)_EQUIV_LIBS),$$($(1)_CLOCKS),scan_en: 0) > $$(@D)/placed/job.yaml
	$$(call equiv_cmd,$$$$(realpath $$(@D))/placed,job.yaml) > $$(@D)/placed/run.log 2>&1 \
	  || { tail -20 $$(@D)/placed/run.log; exit 1; }
	@tail -3 $$(@D)/placed/run.log
	touch $$@

# sign-off before routing, and whole

early-$(1): $$($(1)_DIR)/placed.def
	signoff run $$($(1)_SIGNOFF) -j $(THREADS) --out $(BUILD)/signoff/$(1).early --early $$($(1)_DIR)/placed.def

signoff-$(1): $$($(1)_DIR)/route.done
	signoff run $$($(1)_SIGNOFF) -j $(THREADS) $(SIGNOFF_ARGS)
endef

CLOCK_CORNER_SS := slow
CLOCK_CORNER_FF := fast
VIEW_CORNER_ss := WC
VIEW_CORNER_ff := BC
VIEW_CORNER_tt := TC

# a stamp's recipe always runs, and rewrites the stamp only on a new hash
FORCE:

$(foreach level,$(LEVELS),$(eval $(call LEVEL_RULES,$(level),$(patsubst rimd_%,%,$(level)))))

# floorplan and Vt checks on each placed level

KIT_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(wildcard $(PLATFORM_DIR)/lef/fakeram*.lef)
rimd_corr_CHECK_ARGS := --utilization 56 --pin-side north --top-layer M5 --scan-chains 12 --scan-limit 1500
check_floorplan_cmd = $(PYTHON) scripts/check_floorplan.py $(1) --config $(2) $(addprefix --lef ,$(KIT_LEFS) $(3))

.PHONY: check-floorplan check-slvt check-selftest $(addprefix check-floorplan-,$(LEVELS)) $(addprefix check-slvt-,$(LEVELS))
check-floorplan: $(addprefix check-floorplan-,$(LEVELS))
check-slvt: $(addprefix check-slvt-,$(LEVELS))

$(foreach level,$(LEVELS),$(eval check-floorplan-$(level): $(BUILD)/$(level)/placed.def ; \
	$$(call check_floorplan_cmd,$$<,flow/$(level)/config.mk,$$($(level)_LEFS)) $$($(level)_CHECK_ARGS) \
	--level $(level) --pending signoff/pending))
$(foreach level,$(LEVELS),$(eval check-slvt-$(level): $(BUILD)/$(level)/placed.def ; \
	$$(PYTHON) scripts/slvt_share.py $(BUILD)/$(level)/synth/$(level).v && $$(PYTHON) scripts/slvt_share.py $$<))

# layout picture of the routed partition, and a small copy for the documents
.PHONY: image-corr
image-corr: doc/rimd_corr.png

doc/rimd_corr.png: $(BUILD)/rimd_corr/rimd_corr.png
	convert $< -resize 600x -colors 32 $@

$(BUILD)/rimd_corr/rimd_corr.png: $(BUILD)/rimd_corr/route.done flow/rimd_corr/image.tcl
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(BUILD)/rimd_corr/final.def IMAGE_FILE=$@ \
	  IMAGE_LEFS="$(KIT_LEFS)" openroad -no_init -no_splash -exit flow/rimd_corr/image.tcl \
	  > $(BUILD)/rimd_corr/image.log 2>&1
	@test -s $@

# Each check must fail on its bad case in tests/cases and on an input that
# is missing, with the exit code that it gives for each.
expect_exit = status=0; $(2) > $(BUILD)/checks/$(3).log 2>&1 || status=$$?; \
	if [ $$status -eq $(1) ]; then echo "$(3): failed as expected ($$status)"; \
	else cat $(BUILD)/checks/$(3).log; echo "$(3): exit $$status, $(1) expected"; exit 1; fi

check-selftest:
	@mkdir -p $(BUILD)/checks
	@$(call expect_exit,1,$(call check_floorplan_cmd,tests/cases/floorplan/bad_floorplan.def,\
	  tests/cases/floorplan/config.mk) $(rimd_corr_CHECK_ARGS) --scan-chains 1,floorplan_bad_case)
	@$(call expect_exit,2,$(call check_floorplan_cmd,tests/cases/floorplan/missing.def,\
	  tests/cases/floorplan/config.mk) $(rimd_corr_CHECK_ARGS),floorplan_missing_input)
	@$(call expect_exit,2,$(call check_floorplan_cmd,tests/cases/slvt/slvt_heavy.v,\
	  tests/cases/floorplan/config.mk) $(rimd_corr_CHECK_ARGS),floorplan_unreadable_input)
	@$(call expect_exit,1,$(PYTHON) scripts/check_floorplan.py tests/cases/floorplan/bad_top.def \
	  --config tests/cases/floorplan/config.mk --lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef --top-layer M7 \
	  --partition fakeram_256x128 --channel 10 12 --pin-map 'smp_*=north' --pin-map '*=west' \
	  --north-order 'smp_data*',floorplan_bad_top_case)
	@$(call expect_exit,1,$(PYTHON) scripts/check_route.py tests/cases/route/bad_summary.rpt --level case,route_bad_case)
	@$(call expect_exit,2,$(PYTHON) scripts/check_route.py tests/cases/route/truncated_summary.rpt --level case,route_truncated_input)
	@$(call expect_exit,1,$(PYTHON) scripts/slvt_share.py tests/cases/slvt/slvt_heavy.v,slvt_bad_case)
	@$(call expect_exit,2,$(PYTHON) scripts/slvt_share.py tests/cases/slvt/missing.v,slvt_missing_input)
	@$(call expect_exit,2,$(PYTHON) scripts/slvt_share.py tests/cases/floorplan/config.mk,slvt_unreadable_input)

ifdef LEVEL
synth: synth-$(LEVEL)
floorplan: floorplan-$(LEVEL)
place: place-$(LEVEL)
cts: cts-$(LEVEL)
route: route-$(LEVEL)
views: views-$(LEVEL)
equiv: equiv-$(LEVEL)
early: early-$(LEVEL)
signoff: signoff-$(LEVEL)
else
synth floorplan place cts route views equiv early:
	@echo "give LEVEL=$(LEVELS)"; exit 1
# Each step is a make of its own: the top's synthesis and flow settings look
# for the partition's views when make reads them, and a single make would
# have read them before the views existed, and taken the stand-in.
# A speed grade has no ECO revision, and its own checks are those of
# grade-checks (flow/grade/grade.mk).
ifeq ($(GRADE),)
signoff:
	$(MAKE) --no-print-directory signoff-rimd_corr views-rimd_corr
	$(MAKE) --no-print-directory signoff-rimd_top
	$(MAKE) --no-print-directory own-checks
	$(MAKE) --no-print-directory signoff-eco
	$(MAKE) --no-print-directory eco-checks
else
signoff:
	$(MAKE) --no-print-directory signoff-rimd_corr views-rimd_corr
	$(MAKE) --no-print-directory signoff-rimd_top
	$(MAKE) --no-print-directory grade-checks
endif
endif

# the 1.45 GHz grade at both levels, with its own checks
.PHONY: signoff-f145
signoff-f145:
	$(MAKE) --no-print-directory GRADE=f145 signoff

# the project's own checks beside the sign-off command
.PHONY: own-checks
own-checks: check-selftest check-xcheck check-xcheck-selftest check-floorplan check-slvt \
	$(addprefix check-route-,$(LEVELS)) check-scan-corr check-scan-top check-scan-selftest \
	check-flat check-flat-selftest \
	check-partition-taps check-partition-taps-selftest check-aims check-aims-selftest

# release aims without a sign-off figure: hold cells, routed cells of all
# levels and the top's global-route overflow
AIM_MACROS := fakeram7_256x32 fakeram_256x128 fakeram7_256x256 fakeregfile_64x64 rimd_corr
check_aims_cmd = $(PYTHON) scripts/check_aims.py --partition $(1) --top $(2) $(addprefix --macro ,$(AIM_MACROS))
AIM_CASES := tests/cases/aims
.PHONY: check-aims check-aims-selftest
check-aims: $(BUILD)/rimd_corr/hold_classes.rpt $(BUILD)/rimd_top/hold_classes.rpt
	$(call check_aims_cmd,$(addprefix $(BUILD)/rimd_corr/,hold_classes.rpt grt_summary.rpt final.def),\
	  $(addprefix $(BUILD)/rimd_top/,hold_classes.rpt grt_summary.rpt final.def)) --pending signoff/pending

check-aims-selftest:
	@mkdir -p $(BUILD)/checks
	@$(call expect_exit,1,$(call check_aims_cmd,$(addprefix $(AIM_CASES)/,hold_many.rpt grt_clean.rpt small.def),\
	  $(addprefix $(AIM_CASES)/,hold_few.rpt grt_clean.rpt small.def)),aims_bad_case)
	@$(call expect_exit,2,$(call check_aims_cmd,$(addprefix $(AIM_CASES)/,hold_few.rpt grt_clean.rpt truncated.def),\
	  $(addprefix $(AIM_CASES)/,hold_few.rpt grt_clean.rpt small.def)),aims_truncated_input)
	@$(call expect_exit,2,$(call check_aims_cmd,$(addprefix $(AIM_CASES)/,missing.rpt grt_clean.rpt small.def),\
	  $(addprefix $(AIM_CASES)/,hold_few.rpt grt_clean.rpt small.def)),aims_missing_input)

# The merged GDS must hold every tap of the routed partition, where the
# partition's own layout put it.
TOP_GDS := $(BUILD)/rimd_top/orfs/results/asap7/rimd_top/base/6_final.gds
.PHONY: check-partition-taps check-partition-taps-selftest
check-partition-taps: $(BUILD)/rimd_corr/route.done $(BUILD)/rimd_top/route.done
	$(PYTHON_EXE) scripts/check_partition_taps.py $(TOP_GDS) $(BUILD)/rimd_corr/final.def

check-partition-taps-selftest: $(BUILD)/rimd_top/route.done
	@$(call expect_exit,1,$(PYTHON_EXE) scripts/check_partition_taps.py $(TOP_GDS) tests/cases/wells/one_tap.def,taps_bad_case)
	@$(call expect_exit,2,$(PYTHON_EXE) scripts/check_partition_taps.py $(TOP_GDS) tests/cases/wells/missing.def,taps_missing_input)

# The top's levels check reads the partition's sign-off report.
signoff-rimd_top: views-rimd_corr

# routed summary against the CI bars
.PHONY: $(addprefix check-route-,$(LEVELS))
$(foreach level,$(LEVELS),$(eval check-route-$(level): $(BUILD)/$(level)/route.done ; \
	$$(PYTHON) scripts/check_route.py $(BUILD)/$(level)/route_summary.rpt --level $(level) --pending signoff/pending))

# continuous integration: lint, the checks' own bad cases, the four-state
# reset check, and for every level the design, bench, mutant and coverage
# checks, the flow through detailed routing, the early sign-off on the placed
# layout, the floorplan and Vt checks, the equivalence proof and the route
# bars. The top needs the routed partition's views.
.PHONY: ci $(addprefix ci-,$(LEVELS))
ci: lint unit check-selftest check-xcheck check-xcheck-selftest $(addprefix ci-,$(LEVELS)) \
	check-scan-corr check-scan-top check-scan-selftest ci-eco ci-f145

# the 1.45 GHz grade: its SDC, the bad cases of its scripts, and sign-off's
# lock and design checks of its configurations. Its RTL and bench are the
# base revision's, which the levels' CI runs check, and its layouts are
# left to make signoff-f145.
.PHONY: ci-f145
ci-f145:
	$(MAKE) --no-print-directory GRADE=f145 grade-sdc grade-selftest
	$(foreach level,$(LEVELS),signoff run signoff/$(level)_f145.toml -j $(THREADS) \
	  --out $(BUILD)/signoff/$(level)_f145.ci --only lock,design &&) true

# the ECO revision: patches, bench and cross runs, and the equivalence proof
# of both routed ECO netlists
.PHONY: ci-eco
ci-eco: $(addprefix ci-,$(LEVELS))
	$(MAKE) --no-print-directory eco-bench eco-cross
	$(MAKE) --no-print-directory eco-equiv
	$(MAKE) --no-print-directory check-frozen-eco check-frozen-selftest

$(addprefix ci-,$(LEVELS)): ci-%:
	signoff run signoff/$*.toml -j $(THREADS) --out $(BUILD)/signoff/$*.ci --only lock,design,bench,mutants,coverage
	$(MAKE) --no-print-directory place-$*
	$(MAKE) --no-print-directory early-$* check-floorplan-$* check-slvt-$* equiv-$*
	$(MAKE) --no-print-directory route-$* check-route-$*
	$(if $(filter rimd_corr,$*),$(MAKE) --no-print-directory views-$*)

ci-rimd_top: ci-rimd_corr

clean-build:
	rm -rf $(addprefix $(BUILD)/,$(LEVELS) lint bench checks)

# four-state check: no control output of the top is unknown after reset,
# and the same bench without a reset must fail
.PHONY: check-xcheck check-xcheck-selftest
XCHECK_LIST := $(BUILD)/checks/xcheck.f

$(XCHECK_LIST): tb/rimd_tb.f
	@mkdir -p $(@D)
	grep -v 'rimd_tb.sv' $< > $@
	echo tests/xcheck/rimd_xcheck_tb.sv >> $@

check-xcheck: $(XCHECK_LIST)
	$(call sim_cmd,$(XCHECK_LIST),rimd_xcheck_tb,1,,$(BUILD)/checks/xcheck.log)

check-xcheck-selftest: $(XCHECK_LIST)
	@if ( $(call sim_cmd,$(XCHECK_LIST),rimd_xcheck_tb,1,+skip_reset,$(BUILD)/checks/xcheck_bad.log) ); then \
	  echo "four-state check passed without a reset"; exit 1; \
	else echo "four-state check fails without a reset, as it must"; fi

# flat timing across the hierarchy: each level's routed netlist and
# parasitics, the partition's under each instance path, one corner a session
# (several corners in one session mix their clock latencies)
.PHONY: check-flat check-flat-selftest
FLAT_DIR := $(BUILD)/flat
FLAT_MODES ?= func shift
FLAT_PATHS := $(foreach part,0 1 2 3,g_part[$(part)].u_corr)
FLAT_MEMORIES := $(foreach macro,$(rimd_corr_MACROS) $(rimd_top_MACROS),$(call macro_lib,$(macro)))
FLAT_CORNER_ss := SS
FLAT_CORNER_ff := FF
FLAT_RUNS := $(foreach mode,$(FLAT_MODES),$(mode)_ss $(mode)_ff)

# copies of the routed netlists and parasitics with no net named as an instance
define FLAT_COPY
$(FLAT_DIR)/inputs/$(1).v $(FLAT_DIR)/inputs/$(1).spef &: $$($(1)_RESULTS)/6_final.v $$($(1)_RESULTS)/6_final.spef \
	flow/flat/rename_clashes.py
	@mkdir -p $(FLAT_DIR)/inputs
	$(PYTHON) flow/flat/rename_clashes.py $$(filter-out %.py,$$^) $(FLAT_DIR)/inputs/$(1).v $(FLAT_DIR)/inputs/$(1).spef
endef
$(foreach level,rimd_top rimd_corr,$(eval $(call FLAT_COPY,$(level))))

FLAT_INPUTS := $(foreach level,rimd_top rimd_corr,$(FLAT_DIR)/inputs/$(level).v $(FLAT_DIR)/inputs/$(level).spef)

# each level's SDC of a mode: its functional SDC is the grade's own
flat_sdc = $(if $(filter func,$(2)),$($(1)_SDC),constraints/$(1).$(2).sdc)

# $(call flat_cmd,mode,corner,output folder,extra variables)
# any failure of the session is exit 2, since it leaves no summary to judge
flat_cmd = ( mkdir -p $(3) && env FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_OUT=$(3) FLAT_TOP=rimd_top \
	FLAT_PARTITION_PATHS='$(FLAT_PATHS)' \
	FLAT_LIBS='$(call vt_libs,$(FLAT_CORNER_$(2)),LVT RVT SLVT) $(FLAT_MEMORIES)' \
	FLAT_TOP_NETLIST=$(FLAT_DIR)/inputs/rimd_top.v FLAT_TOP_SPEF=$(FLAT_DIR)/inputs/rimd_top.spef \
	FLAT_PARTITION_NETLIST=$(FLAT_DIR)/inputs/rimd_corr.v FLAT_PARTITION_SPEF=$(FLAT_DIR)/inputs/rimd_corr.spef \
	FLAT_SDC=$(call flat_sdc,rimd_top,$(1)) FLAT_PARTITION_SDC=$(call flat_sdc,rimd_corr,$(1)) $(4) \
	sta -no_init -no_splash -threads 2 -exit flow/flat/flat_timing.tcl > $(3)/sta.log 2>&1 \
	|| { tail -5 $(3)/sta.log; exit 2; } )

$(addprefix $(FLAT_DIR)/,$(addsuffix /summary.rpt,$(FLAT_RUNS))): $(FLAT_DIR)/%/summary.rpt: $(FLAT_INPUTS) FORCE
	@echo "flat timing $*"
	@$(call flat_cmd,$(firstword $(subst _, ,$*)),$(lastword $(subst _, ,$*)),$(@D))

check-flat: $(FLAT_INPUTS)
	@$(MAKE) --no-print-directory -j 2 $(foreach run,$(FLAT_RUNS),$(FLAT_DIR)/$(run)/summary.rpt)
	$(PYTHON) flow/flat/check_flat.py $(foreach run,$(FLAT_RUNS),$(FLAT_DIR)/$(run)/summary.rpt) \
	  --top-netlist $(FLAT_DIR)/inputs/rimd_top.v --pending signoff/pending

# a missing parasitics file, and a clock period cut to 600 ps at SS
check-flat-selftest: $(FLAT_INPUTS)
	@mkdir -p $(BUILD)/checks
	@$(call expect_exit,2,$(call flat_cmd,func,ss,$(FLAT_DIR)/selftest_missing,\
	  FLAT_TOP_SPEF=$(FLAT_DIR)/inputs/missing.spef),flat_missing_input)
	@$(call expect_exit,0,$(call flat_cmd,func,ss,$(FLAT_DIR)/selftest_period,FLAT_CLK_PERIOD=600),flat_short_period_run)
	@$(call expect_exit,1,$(PYTHON) flow/flat/check_flat.py $(FLAT_DIR)/selftest_period/summary.rpt \
	  --top-netlist $(FLAT_DIR)/inputs/rimd_top.v,flat_short_period)
	@$(call expect_exit,2,$(PYTHON) flow/flat/check_flat.py $(FLAT_DIR)/selftest_missing/summary.rpt \
	  --top-netlist $(FLAT_DIR)/inputs/rimd_top.v,flat_missing_summary)

# scan shift through every chain of the routed netlists
# The bench shifts a pseudo-random stream into all chains at once and checks
# that each comes back at its scan output after exactly the length that the
# stitch step reported in the layout's log.
.PHONY: check-scan-corr check-scan-top check-scan-selftest
SCAN_DIR := $(BUILD)/scan
SCAN_CELLS := $(SCAN_DIR)/cells.v
scan_netlist = $($(1)_RESULTS)/6_final.v
scan_stitch_log = $($(1)_WORK)/logs/asap7/$(1)/base/3_3_place_gp.log
scan_macro_models = $(addprefix tb/models/,$(addsuffix .v,$(1)))

scan_corr_lengths = --chains 12 --stitch $(call scan_stitch_log,rimd_corr) --netlist $(call scan_netlist,rimd_corr)
scan_corr_files = $(SCAN_CELLS) $(call scan_macro_models,$(rimd_corr_MACROS)) $(call scan_netlist,rimd_corr) \
	tests/scan/scan_chain_check.sv tests/scan/scan_corr_tb.sv
scan_top_lengths = --chains 58 --stitch $(call scan_stitch_log,rimd_top) --netlist $(call scan_netlist,rimd_top) \
	--partitions 4 --partition-stitch $(call scan_stitch_log,rimd_corr) --partition-netlist $(call scan_netlist,rimd_corr)
scan_top_files = $(SCAN_CELLS) $(call scan_macro_models,$(rimd_corr_MACROS) $(rimd_top_MACROS)) \
	$(call scan_netlist,rimd_corr) $(call scan_netlist,rimd_top) tests/scan/scan_chain_check.sv tests/scan/scan_top_tb.sv

# $(call scan_run,folder,files,bench top,lengths file)
scan_run = ( mkdir -p $(SCAN_DIR)/$(1) && printf '%s\n' $(2) > $(SCAN_DIR)/$(1)/files.f && \
	$(call sim_cmd,$(SCAN_DIR)/$(1)/files.f,$(3),$(SEED),+lengths=$(4),$(SCAN_DIR)/$(1)/sim.log) )

$(SCAN_CELLS): scripts/scan_models.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/scan_models.py $(PLATFORM_DIR)/verilog/stdcell $@

check-scan-corr: $(BUILD)/rimd_corr/route.done $(SCAN_CELLS)
	@mkdir -p $(SCAN_DIR)/corr
	$(PYTHON) scripts/scan_lengths.py $(SCAN_DIR)/corr/lengths.hex $(scan_corr_lengths)
	@$(call scan_run,corr,$(scan_corr_files),scan_corr_tb,$(SCAN_DIR)/corr/lengths.hex)

check-scan-top: $(BUILD)/rimd_corr/route.done $(BUILD)/rimd_top/route.done $(SCAN_CELLS)
	@mkdir -p $(SCAN_DIR)/top
	$(PYTHON) scripts/scan_lengths.py $(SCAN_DIR)/top/lengths.hex $(scan_top_lengths)
	@$(call scan_run,top,$(scan_top_files),scan_top_tb,$(SCAN_DIR)/top/lengths.hex)

# bad cases on copies of the routed partition: two scan inputs swapped, a
# chain cut, a chain missing from the stitch report, no netlist, no report
SCAN_BAD := $(SCAN_DIR)/selftest
scan_bad_files = $(subst $(call scan_netlist,rimd_corr),$(1),$(scan_corr_files))

check-scan-selftest: $(BUILD)/rimd_corr/route.done $(SCAN_CELLS)
	@mkdir -p $(SCAN_BAD) $(BUILD)/checks
	$(PYTHON) tests/scan/corrupt_netlist.py $(call scan_netlist,rimd_corr) $(SCAN_BAD)/swap.v --swap 100 9000
	$(PYTHON) tests/scan/corrupt_netlist.py $(call scan_netlist,rimd_corr) $(SCAN_BAD)/cut.v --cut 5000
	grep -v 'chain 11 holds' $(call scan_stitch_log,rimd_corr) > $(SCAN_BAD)/short_stitch.log
	$(PYTHON) scripts/scan_lengths.py $(SCAN_BAD)/lengths.hex $(scan_corr_lengths)
	@$(call expect_exit,1,$(call scan_run,selftest/swap,$(call scan_bad_files,$(SCAN_BAD)/swap.v),\
	  scan_corr_tb,$(SCAN_BAD)/lengths.hex),scan_swapped_flops)
	@$(call expect_exit,1,$(call scan_run,selftest/cut,$(call scan_bad_files,$(SCAN_BAD)/cut.v),\
	  scan_corr_tb,$(SCAN_BAD)/lengths.hex),scan_cut_chain)
	@$(call expect_exit,1,$(PYTHON) scripts/scan_lengths.py $(SCAN_BAD)/short.hex \
	  $(subst $(call scan_stitch_log,rimd_corr),$(SCAN_BAD)/short_stitch.log,$(scan_corr_lengths)),scan_missing_chain_report)
	@$(call expect_exit,1,$(call scan_run,selftest/short,$(scan_corr_files),\
	  scan_corr_tb,$(SCAN_BAD)/short.hex),scan_missing_chain_bench)
	@$(call expect_exit,1,$(call scan_run,selftest/absent,$(call scan_bad_files,$(SCAN_BAD)/absent.v),\
	  scan_corr_tb,$(SCAN_BAD)/lengths.hex),scan_missing_netlist)
	@$(call expect_exit,2,$(PYTHON) scripts/scan_lengths.py $(SCAN_BAD)/absent.hex \
	  $(subst $(call scan_stitch_log,rimd_corr),$(SCAN_BAD)/absent_stitch.log,$(scan_corr_lengths)),scan_missing_report)

# hand-off views for chip integration
# A revision names the routed results of each level and its constraints
# folder, and its views go to build/handoff/REVISION/LEVEL. The sessions are
# the level's views sessions, pointed at those results and folders by later
# settings on the stock flow's command line, which win over earlier ones.
# HANDOFF_JOBS sessions run at a time, on one thread each. Another revision
# sets the same three names and is built by make handoff HANDOFF_REVISION=NAME.
.PHONY: handoff handoff-files check-handoff-selftest
HANDOFF_REVISION ?= base
HANDOFF_SOURCE_base_rimd_corr := $(rimd_corr_RESULTS)
HANDOFF_SOURCE_base_rimd_top := $(rimd_top_RESULTS)
HANDOFF_CONSTRAINTS_base ?= constraints
HANDOFF_SOURCE_eco_rimd_corr := $(ROOT)/$(BUILD)/eco/rimd_corr/orfs/results/asap7/rimd_corr/base
HANDOFF_SOURCE_eco_rimd_top := $(ROOT)/$(BUILD)/eco/rimd_top/orfs/results/asap7/rimd_top/base
HANDOFF_CONSTRAINTS_eco := constraints

HANDOFF_LEVELS := rimd_corr rimd_top
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES := func shift
HANDOFF_JOBS ?= $(THREADS)
HANDOFF_DIR := $(BUILD)/handoff/$(HANDOFF_REVISION)
HANDOFF_WORK := $(HANDOFF_DIR)/work
KIT_CORNER_ss := SS
KIT_CORNER_tt := TT
KIT_CORNER_ff := FF

handoff_libs = $(call vt_libs,$(KIT_CORNER_$(2)),$($(1)_VT)) $(foreach macro,$($(1)_MACROS),$(call macro_lib,$(macro))) \
	$(call $(1)_HANDOFF_NEEDS,$(2))

define HANDOFF_RULES
$(1)_HANDOFF := $(HANDOFF_DIR)/$(1)
$(1)_HANDOFF_WORK := $(HANDOFF_WORK)/$(1)
$(1)_HANDOFF_SOURCE := $$(HANDOFF_SOURCE_$(HANDOFF_REVISION)_$(1))
$(1)_HANDOFF_SDC := $$(HANDOFF_CONSTRAINTS_$(HANDOFF_REVISION))/$(1)
$(1)_HANDOFF_ORFS = $$($(1)_VIEW_ORFS) NUM_CORES=1 WORK_HOME=$(ROOT)/$$($(1)_HANDOFF_WORK) \
	RESULTS_DIR=$$($(1)_HANDOFF_SOURCE) VIEW_DIR=$(ROOT)/$$($(1)_HANDOFF) \
	VIEW_SDC=$(ROOT)/$$($(1)_HANDOFF_WORK)/$(1).views.sdc HANDOFF_REVISION=$(HANDOFF_REVISION)
$(1)_HANDOFF_FILES := $$(addprefix $$($(1)_HANDOFF)/$(1),.gds .v .lef .scandef .stil \
	$$(foreach corner,$(HANDOFF_CORNERS),_$$(corner).lib _$$(corner).spef \
	$$(foreach mode,$(HANDOFF_MODES),_$$(mode)_$$(corner).sdc)))
$(1)_HANDOFF_CHECKS := $$($(1)_HANDOFF_WORK)/views.pass $$($(1)_HANDOFF_WORK)/gds.pass \
	$$(foreach corner,$(HANDOFF_CORNERS),$$(foreach mode,$(HANDOFF_MODES),$$($(1)_HANDOFF_WORK)/sdc_$$(mode)_$$(corner).pass))

$$($(1)_HANDOFF)/$(1).gds: $$($(1)_HANDOFF_SOURCE)/6_final.gds
	@mkdir -p $$(@D)
	cp $$< $$@

$$($(1)_HANDOFF)/$(1).v: $$($(1)_HANDOFF_SOURCE)/6_final.v
	@mkdir -p $$(@D)
	cp $$< $$@

$$($(1)_HANDOFF)/$(1).scandef $$($(1)_HANDOFF)/$(1).stil &: $$($(1)_HANDOFF)/$(1).v $$(HANDOFF_SCAN_NEEDS_$(1)) \
	scripts/scan_handoff.py scripts/scan_lengths.py
	@mkdir -p $$($(1)_HANDOFF_WORK)
	$(PYTHON) scripts/scan_lengths.py $$($(1)_HANDOFF_WORK)/lengths.hex $$(call handoff_lengths_$(1))
	$$(call scan_handoff,$(1),$$<,$$($(1)_HANDOFF)/$(1)) --lengths $$($(1)_HANDOFF_WORK)/lengths.hex

$$($(1)_HANDOFF)/$(1).lef: $$($(1)_HANDOFF_SOURCE)/6_final.odb $$(call $(1)_HANDOFF_NEEDS,ss)
	@mkdir -p $$(@D)
	$$($(1)_HANDOFF_ORFS) $$(call $(1)_HANDOFF_VARS,ss) run RUN_SCRIPT=$(ROOT)/flow/common/write_views.tcl \
	  RUN_LOG_NAME_STEM=views_lef CORNER=WC VIEW_KIND=lef > /dev/null
	@test -s $$@

$$($(1)_HANDOFF_WORK)/$(1).views.sdc: $$($(1)_HANDOFF_SDC).func.sdc
	@mkdir -p $$(@D)
	grep -v '^ *set_driving_cell' $$< > $$@

$$($(1)_HANDOFF_WORK)/views.pass: $$(filter %.lef %.lib,$$($(1)_HANDOFF_FILES)) flow/common/handoff_views.tcl
	@HANDOFF_TOP=$(1) HANDOFF_LEF=$$($(1)_HANDOFF)/$(1).lef HANDOFF_TECH_LEF=$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	  HANDOFF_LIBERTY='$$(filter %.lib,$$^)' $(PNR_EXE) -no_init -no_splash -exit flow/common/handoff_views.tcl \
	  > $$(@D)/views.log 2>&1 || { cat $$(@D)/views.log; exit 1; }
	@grep '^handoff views' $$(@D)/views.log
	@touch $$@

$$($(1)_HANDOFF_WORK)/gds.pass: $$($(1)_HANDOFF)/$(1).gds $$($(1)_HANDOFF)/$(1).lef scripts/check_handoff_gds.py
	@$(PYTHON_EXE) scripts/check_handoff_gds.py $$(filter-out %.py,$$^) --cell $(1)
	@touch $$@
endef

# The corner's SPEF is the routed extraction itself: the kit has one set of
# RC rules, so every corner gets the same file.
define HANDOFF_CORNER_RULES
$$($(1)_HANDOFF)/$(1)_$(2).spef: $$($(1)_HANDOFF_SOURCE)/6_final.spef
	@mkdir -p $$(@D)
	cp $$< $$@

$$($(1)_HANDOFF)/$(1)_$(2).lib: $$($(1)_HANDOFF_SOURCE)/6_final.odb $$($(1)_HANDOFF_WORK)/$(1).views.sdc \
	$$(call $(1)_HANDOFF_NEEDS,$(2))
	@mkdir -p $$(@D)
	$$($(1)_HANDOFF_ORFS) $$(call $(1)_HANDOFF_VARS,$(2)) run RUN_SCRIPT=$(ROOT)/flow/common/write_views.tcl \
	  RUN_LOG_NAME_STEM=views_$(2) CORNER=$(VIEW_CORNER_$(2)) VIEW_KIND=$(2) > /dev/null
	@test -s $$@

$$($(1)_HANDOFF)/$(1)_%_$(2).sdc: $$($(1)_HANDOFF_SDC).%.sdc $$($(1)_HANDOFF_SOURCE)/6_final.odb $$($(1)_HANDOFF)/$(1)_$(2).spef \
	flow/common/handoff_sdc.tcl $$(call $(1)_HANDOFF_NEEDS,$(2))
	@mkdir -p $$(@D)
	$$(call handoff_sdc,$(1),$(2),$$<,$$@,sdc_$$*_$(2)) > /dev/null
	@test -s $$@
	@grep -h '^handoff sdc' $$($(1)_HANDOFF_WORK)/logs/asap7/$(1)/base/sdc_$$*_$(2).log

$$($(1)_HANDOFF_WORK)/sdc_%_$(2).pass: $$($(1)_HANDOFF)/$(1)_%_$(2).sdc $$($(1)_HANDOFF)/$(1).v \
	$$($(1)_HANDOFF)/$(1)_$(2).spef flow/common/handoff_check.tcl $$(call $(1)_HANDOFF_NEEDS,$(2))
	@$$(call handoff_check,$(1),$(2),$$<,$$(@D)/sdc_$$*_$(2).log)
	@touch $$@
endef

# $(call handoff_sdc,level,corner,source SDC,hand-off SDC,log name)
handoff_sdc = $($(1)_HANDOFF_ORFS) $(call $(1)_HANDOFF_VARS,$(2)) run RUN_SCRIPT=$(ROOT)/flow/common/handoff_sdc.tcl \
	RUN_LOG_NAME_STEM=$(5) CORNER=$(VIEW_CORNER_$(2)) HANDOFF_CORNER=$(2) HANDOFF_SDC_SOURCE=$(3) \
	HANDOFF_SDC=$(ROOT)/$(4) HANDOFF_SPEF=$(ROOT)/$($(1)_HANDOFF)/$(1)_$(2).spef \
	HANDOFF_SDC_HELPER=$(SDC_HELPER_DIR)/sdc.tcl

# $(call handoff_check,level,corner,sdc,log)
handoff_check = ( env HANDOFF_LIBS='$(call handoff_libs,$(1),$(2))' HANDOFF_NETLIST=$($(1)_HANDOFF)/$(1).v \
	HANDOFF_TOP=$(1) HANDOFF_SPEF=$($(1)_HANDOFF)/$(1)_$(2).spef HANDOFF_SDC=$(3) \
	sta -no_init -no_splash -exit flow/common/handoff_check.tcl > $(4) 2>&1 \
	|| { status=$$?; grep -v '^Warning 1212' $(4) | tail -20; exit $$status; }; grep '^handoff check' $(4) )

# $(call scan_handoff,level,netlist,output stem)
# The scan files are traced in the hand-off netlist, and at the top in the
# partition's hand-off netlist of the same revision as well.
scan_handoff = $(PYTHON) scripts/scan_handoff.py $(2) --top $(1) --scandef $(3).scandef --stil $(3).stil \
	$(HANDOFF_SCAN_$(1))
HANDOFF_SCAN_rimd_corr := --reset rst_n
HANDOFF_SCAN_rimd_top := --reset rst_n --reset hresetn --partition $(HANDOFF_DIR)/rimd_corr/rimd_corr.v
HANDOFF_SCAN_NEEDS_rimd_top := $(HANDOFF_DIR)/rimd_corr/rimd_corr.v

# chain lengths that the stitch step of the revision reported, against
# which the traced chains are compared
handoff_stitch_base = $(call scan_stitch_log,$(1))
handoff_stitch_eco = $(BUILD)/eco/$(1)/scan_stitch.log
handoff_lengths_rimd_corr = --chains 12 --stitch $(call handoff_stitch_$(HANDOFF_REVISION),rimd_corr) \
	--netlist $(rimd_corr_HANDOFF)/rimd_corr.v
handoff_lengths_rimd_top = --chains 58 --stitch $(call handoff_stitch_$(HANDOFF_REVISION),rimd_top) \
	--netlist $(rimd_top_HANDOFF)/rimd_top.v --partitions 4 \
	--partition-stitch $(call handoff_stitch_$(HANDOFF_REVISION),rimd_corr) --partition-netlist $(rimd_corr_HANDOFF)/rimd_corr.v

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call HANDOFF_RULES,$(level))))
$(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS),\
	$(eval $(call HANDOFF_CORNER_RULES,$(level),$(corner)))))

handoff:
	@test -n "$(HANDOFF_CONSTRAINTS_$(HANDOFF_REVISION))" || { echo "no hand-off revision $(HANDOFF_REVISION)"; exit 1; }
	@$(MAKE) --no-print-directory -j $(HANDOFF_JOBS) handoff-files
	@$(MAKE) --no-print-directory check-handoff-selftest
	@echo "hand-off $(HANDOFF_REVISION): $(HANDOFF_DIR)"

handoff-files: $(foreach level,$(HANDOFF_LEVELS),$($(level)_HANDOFF_FILES) $($(level)_HANDOFF_CHECKS))

# an SDC with names that match nothing, one that sources the sign-off
# helper, and one that is missing, each against the partition at SS, and a
# budget that the generator cannot turn into a number; for the scan files,
# copies of the partition's netlist with a chain cut, a flip-flop taken out
# of its chain and two chains crossed, a truncated netlist and a missing one,
# and stitch lengths with one chain a flip-flop short
HANDOFF_BAD := tests/cases/handoff
HANDOFF_SCAN_BAD := $(BUILD)/checks/handoff_scan
check-handoff-selftest: $(rimd_corr_HANDOFF)/rimd_corr.v $(rimd_corr_HANDOFF)/rimd_corr_ss.spef
	@mkdir -p $(BUILD)/checks $(HANDOFF_SCAN_BAD)
	@rm -f $(HANDOFF_SCAN_BAD)/*.scandef $(HANDOFF_SCAN_BAD)/*.stil
	$(PYTHON) tests/scan/corrupt_netlist.py $(rimd_corr_HANDOFF)/rimd_corr.v $(HANDOFF_SCAN_BAD)/cut.v --cut 5000
	$(PYTHON) tests/scan/corrupt_netlist.py $(rimd_corr_HANDOFF)/rimd_corr.v $(HANDOFF_SCAN_BAD)/bypass.v --bypass 7000
	$(PYTHON) tests/scan/corrupt_netlist.py $(rimd_corr_HANDOFF)/rimd_corr.v $(HANDOFF_SCAN_BAD)/swap.v --swap 100 9000
	@$(call expect_exit,1,$(call scan_handoff,rimd_corr,$(HANDOFF_SCAN_BAD)/cut.v,\
	  $(HANDOFF_SCAN_BAD)/cut),handoff_scan_cut_chain)
	@$(call expect_exit,1,$(call scan_handoff,rimd_corr,$(HANDOFF_SCAN_BAD)/bypass.v,\
	  $(HANDOFF_SCAN_BAD)/bypass),handoff_scan_flop_off_chain)
	@$(call expect_exit,1,$(call scan_handoff,rimd_corr,$(HANDOFF_SCAN_BAD)/swap.v,\
	  $(HANDOFF_SCAN_BAD)/swap),handoff_scan_crossed_chains)
	@$(call expect_exit,2,$(call scan_handoff,rimd_corr,$(HANDOFF_BAD)/scan_truncated.v,\
	  $(HANDOFF_SCAN_BAD)/truncated),handoff_scan_truncated_netlist)
	@$(call expect_exit,2,$(call scan_handoff,rimd_corr,$(HANDOFF_SCAN_BAD)/absent.v,\
	  $(HANDOFF_SCAN_BAD)/absent),handoff_scan_missing_netlist)
	@$(call expect_exit,1,$(call scan_handoff,rimd_corr,$(rimd_corr_HANDOFF)/rimd_corr.v,\
	  $(HANDOFF_SCAN_BAD)/lengths) --lengths $(HANDOFF_BAD)/scan_lengths_short.hex,handoff_scan_stitch_lengths)
	@test "$$(find $(HANDOFF_SCAN_BAD) -name '*.scandef*' -o -name '*.stil*' | wc -l)" -eq 0
	@$(call expect_exit,2,$(call handoff_sdc,rimd_corr,ss,$(HANDOFF_BAD)/variable_budget.sdc,\
	  $(BUILD)/checks/handoff_variable_budget.sdc,selftest_variable_budget),handoff_sdc_variable_budget)
	@test ! -e $(BUILD)/checks/handoff_variable_budget.sdc
	@$(call expect_exit,1,$(call handoff_check,rimd_corr,ss,$(HANDOFF_BAD)/unmatched.sdc,\
	  $(BUILD)/checks/handoff_unmatched.sta.log),handoff_unmatched_names)
	@$(call expect_exit,1,$(call handoff_check,rimd_corr,ss,$(HANDOFF_BAD)/helper.sdc,\
	  $(BUILD)/checks/handoff_helper.sta.log),handoff_helper_sourced)
	@$(call expect_exit,2,$(call handoff_check,rimd_corr,ss,$(HANDOFF_BAD)/missing.sdc,\
	  $(BUILD)/checks/handoff_missing.sta.log),handoff_missing_sdc)

# ECO revision on the routed base layouts
-include flow/eco/eco.mk

# the ECO revision's own checks beside its two sign-off runs
.PHONY: eco-checks
eco-checks: eco-equiv eco-scan eco-bench eco-cross check-eco-selftest check-frozen-eco check-frozen-selftest

# ECO revision tests on the patched copy
include eco/bench.mk
