# ECO revision: testbench runs on the patched copy
#
# Every run starts from the project's root. The copy's testbench reads the
# copy's cases, which are the ECO revision's, and the root's testbench reads
# the base cases.

ECO ?= $(BUILD)/eco
ECO_TREE ?= $(ECO)/src
ECO_BENCH := $(ECO)/bench
ECO_CROSS := $(ECO)/cross

ECO_UNIT_TOPS := corr_files:rimd_corr_unit_tb decision_files:rimd_decision_unit_tb
ECO_CROSS_RUNS ?= windows random_1 random_2 ingress_errors thresh_round window_floor

.PHONY: eco-bench eco-cross

# file lists: the copy alone, the copy's RTL with the root's testbench, and
# the root's RTL with the copy's testbench
$(ECO_BENCH)/%.f: $(ECO)/tree.done
	@mkdir -p $(@D)
	sed 's#^#$(ECO_TREE)/#' $(ECO_TREE)/$(if $(filter rimd_tb,$*),tb,tests/unit)/$*.f > $@

$(ECO_CROSS)/eco_rtl/%.f: $(ECO)/tree.done FORCE
	@mkdir -p $(@D)
	sed 's#^rtl/#$(ECO_TREE)/rtl/#' $(if $(filter rimd_tb,$*),tb,tests/unit)/$*.f > $@

$(ECO_CROSS)/base_rtl/%.f: $(ECO)/tree.done FORCE
	@mkdir -p $(@D)
	sed -E 's#^(tb/rimd_tb\.sv|tests/unit/.*)$$#$(ECO_TREE)/\1#' $(if $(filter rimd_tb,$*),tb,tests/unit)/$*.f > $@

# Every run of both ECO bench lists and both unit benches, each to its end,
# so that one failure does not hide the next. A run passes only with its
# exit status 0 and its pass line.
eco-bench: $(ECO_BENCH)/rimd_tb.f $(addprefix $(ECO_BENCH)/,$(addsuffix .f,$(foreach unit,$(ECO_UNIT_TOPS),$(firstword $(subst :, ,$(unit))))))
	@$(PYTHON) -c 'import json,sys; runs = [a for f in sys.argv[1:] for a in json.load(open(f))["bench"]["plusargs"]]; \
	  print("\n".join(dict.fromkeys(runs)))' $(ECO)/designs/rimd_corr.json $(ECO)/designs/rimd_top.json > $(ECO_BENCH)/runs.txt
	@test -s $(ECO_BENCH)/runs.txt
	@failed=0; \
	while read -r args; do \
	  log=$(ECO_BENCH)/$$(echo "$$args" | sed 's/+test=//; s/ +seed=/_/').log; \
	  echo "ECO bench $$args"; \
	  if ! ( $(call sim_cmd,$(ECO_BENCH)/rimd_tb.f,rimd_tb,$(SEED),$$args,$$log) ) || ! grep -q '^BENCH PASS' $$log; then \
	    failed=$$((failed + 1)); fi; \
	done < $(ECO_BENCH)/runs.txt; \
	for unit in $(ECO_UNIT_TOPS); do \
	  list=$${unit%%:*}; top=$${unit##*:}; log=$(ECO_BENCH)/$$top.log; \
	  echo "ECO unit bench $$top"; \
	  if ! ( $(call sim_cmd,$(ECO_BENCH)/$$list.f,$$top,$(SEED),,$$log) ) || ! grep -q '^PASS' $$log; then \
	    failed=$$((failed + 1)); fi; \
	done; \
	if [ $$failed -ne 0 ]; then echo "ECO bench: $$failed runs failed"; exit 1; fi; \
	echo "ECO bench: every run passed"

# Each revision's RTL against the other revision's records must fail on a
# report record, and each unit bench on a drain item or a record. Any other
# end, a pass or a run that did not start, fails the target.
eco_cross_lists := $(foreach side,eco_rtl base_rtl,$(foreach list,rimd_tb corr_files decision_files,$(ECO_CROSS)/$(side)/$(list).f))

eco-cross: $(eco_cross_lists)
	@unexpected=0; \
	for side in eco_rtl base_rtl; do \
	  for run in $(ECO_CROSS_RUNS); do \
	    log=$(ECO_CROSS)/$$side/$$run.log; \
	    case $$run in random_*) args="+test=random +seed=$${run#random_}";; *) args="+test=$$run";; esac; \
	    ( $(call sim_cmd,$(ECO_CROSS)/$$side/rimd_tb.f,rimd_tb,$(SEED),$$args,$$log) ) > /dev/null || true; \
	    if grep -q '^BENCH FAIL' $$log && grep -q '^ERROR.*report record' $$log; then \
	      echo "cross $$side $$run: fails at $$(grep -m1 -o 'report record [0-9]*' $$log)"; \
	    else echo "cross $$side $$run: DOES NOT FAIL on the other records"; unexpected=$$((unexpected + 1)); fi; \
	  done; \
	  for unit in $(ECO_UNIT_TOPS); do \
	    list=$${unit%%:*}; top=$${unit##*:}; log=$(ECO_CROSS)/$$side/$$top.log; \
	    ( $(call sim_cmd,$(ECO_CROSS)/$$side/$$list.f,$$top,$(SEED),,$$log) ) > /dev/null || true; \
	    if grep -qE '^(ERROR|FAIL).*(item|record)' $$log && ! grep -q '^PASS' $$log; then \
	      echo "cross $$side $$top: fails on the other rule"; \
	    else echo "cross $$side $$top: DOES NOT FAIL on the other rule"; unexpected=$$((unexpected + 1)); fi; \
	  done; \
	done; \
	if [ $$unexpected -ne 0 ]; then echo "ECO cross: $$unexpected runs did not fail"; exit 1; fi; \
	echo "ECO cross: every run fails on the other revision's records"
