# synthesis, place and route, simulation and equivalence commands

SYNTH_EXE ?= gatesyn
PNR_EXE ?= /usr/local/bin/laypnr
SIM_EXE ?= poppy
EQUIV_EXE ?= eqcheck

TOOL_VERSIONS = $(SYNTH_EXE) --version | head -1; $(PNR_EXE) -version | head -1; \
	$(SIM_EXE) --version | head -1; $(EQUIV_EXE) --version | head -1

# lint: $(call lint_cmd,top,files,cell and macro models)
lint_cmd = $(SYNTH_EXE) lint --rules chip $(addprefix --ours ,$(3)) --top $(1) $(2)

# synthesis: $(call synth_cmd,top,files,sdc,libraries,netlist,report folder)
# the libraries go in order, macros last, since the first sets the units
synth_cmd = SYN_TOP='$(1)' SYN_FILES='$(2)' SYN_SDC='$(3)' SYN_LIBS='$(4)' \
	SYN_NETLIST='$(5)' SYN_REPORTS='$(6)' SYN_THREADS='$(THREADS)' \
	SYN_DONT_USE='$(SYNTH_DONT_USE)' SYN_SDC_DIR='$(SDC_HELPER_DIR)' \
	$(SYNTH_EXE) --run-record $(6)/record.txt tools/synth.tcl > $(6)/synth.log 2>&1 \
	|| { tail -30 $(6)/synth.log; exit 1; }

# cell counts of a netlist: $(call counts_cmd,netlist,top,libraries,output)
counts_cmd = $(SYNTH_EXE) counts $(addprefix --lib ,$(3)) --top $(2) $(1) > $(4)

# the stock flow runs on the router's executable
ORFS_TOOL_VARS = OPENROAD_EXE=$(PNR_EXE) YOSYS_EXE=/bin/false

# testbench: $(call sim_cmd,file list,top,seed,plusargs,log)
sim_cmd = status=0; $(SIM_EXE) sim -f $(1) --top $(2) --seed $(3) $(4) > $(5) 2>&1 || status=$$?; \
	tail -3 $(5); exit $$status

# equivalence: reference from the RTL, then the job
# $(call equiv_ref_cmd,top,files,libraries,reference,removed ports)
equiv_ref_cmd = $(SYNTH_EXE) ref --top $(1) $(addprefix --lib ,$(3)) \
	$(addprefix --remove-port ,$(5)) -o $(4) $(2)
# $(call equiv_cmd,folder,job)
equiv_cmd = (cd $(1) && $(EQUIV_EXE) --config $(2))

# equivalence job: $(call equiv_job,top,libraries,clocks,constants)
# the inputs lie in in/ below the folder where the check runs
equiv_job = printf '%s\n' \
	"input_paths:" \
	"  - ['in/ref.v', 'in/ref.v.boxes']" \
	"  - ['in/net.v', 'in/ref.v.boxes']" \
	"verilog_design1_top: '$(1)'" \
	"verilog_design2_top: '$(1)'" \
	"liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(2),'$(lib)'))]" \
	"mode: replace" \
	"golden_x: free" \
	"coarse_cells: true" \
	"clock: [$(subst $(space),$(comma) ,$(3))]" \
	"$(if $(word 2,$(3)),control_rule: off,)" \
	"$(if $(4),constants: {$(4)},)" \
	"hints: ['in/stages']" \
	"budget_wall_s: 1800" \
	"threads: $(THREADS)" \
	"report_json: report.json" \
	"log_file: equiv.log"
