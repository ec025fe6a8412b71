# Tool commands and the rules that run them

SYNTH ?= gatesyn
PNR ?= laypnr
SIM ?= poppy
EQCHECK ?= eqcheck
TOOL_THREADS ?= 4
SYNTH_SCRIPT := tools/synth.tcl

# Synthesis at the slow corner
$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha256
	@echo "synthesis of $(TOP) into $(SYNTH_DIR)"
	$(SYNTH) $(SYNTH_SCRIPT) $(SYNTH_DIR) $(FUNC_SDC) $(TOOL_THREADS) $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 \
		|| { tail -n 30 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(SYNTH_DIR)/synth.log
	@cat $(SYNTH_DIR)/cells_by_unit.txt

# Testbench on the RTL, one run for each entry of the bench's plusargs, with the kit's cell models for the clock gates
SIM_CELL_LIBRARIES := $(foreach file,$(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/*.v),-v $(file))
BENCH_PERIOD_NS := $(shell python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

# One run, true when it ends with BENCH PASS: $(1) RTL files, $(2) plusargs, $(3) log
bench_run = $(SIM) sim --top $(BENCH_TOP) --seed 1 -nospecify $(SIM_CELL_LIBRARIES) $(1) $(MACRO_MODELS) $(BENCH_FILES) \
	$(2) +period_ns=$(BENCH_PERIOD_NS) > $(3) 2>&1 && [ "$$(tail -n 1 $(3))" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $(3)

# Name and plusargs of each run in RUNS (separated by semicolons), or of the runs in design.json
BENCH_RUN_LIST := python3 -c 'import json, os; runs = [a.strip() for a in os.environ.get("RUNS", "").split(";") if a.strip()] \
	or json.load(open("design.json"))["bench"]["plusargs"]; [print(a.replace(" ", ",").lstrip("+").replace(",+", ","), a) for a in runs]'

$(BUILD)/bench/passed: $(BUILD)/bench/inputs.sha256
	@rm -f $@
	@failed=0; \
	while read -r name args; do \
		echo "bench run $$name"; \
		if $(call bench_run,$(RTL_FILES),$$args,$(BUILD)/bench/$$name.log); then \
			echo "  passed"; \
		else \
			echo "  FAILED, see $(BUILD)/bench/$$name.log"; failed=1; \
		fi; \
	done < <(RUNS= $(BENCH_RUN_LIST)); \
	[ $$failed = 0 ] && touch $@

# Testbench on a copy of the top with another LANES default, since the bench sets no parameter. These runs are
# outside sign-off, which takes the top as it stands. Example:
#   make bench-lanes LANES=2 RUNS="+test=beat_latency +seed=3;+test=beat_latency +seed=4"
LANES ?= 4
RUNS ?=
BENCH_LANES_DIR = $(BUILD)/bench_lanes$(LANES)
BENCH_LANES_RTL = $(patsubst rtl/$(TOP).sv,$(BENCH_LANES_DIR)/$(TOP).sv,$(RTL_FILES))

.PHONY: bench-lanes
bench-lanes:
	@case "$(LANES)" in 2|3|4) ;; *) echo "LANES must be 2, 3 or 4, not $(LANES)"; exit 1;; esac
	@rm -rf $(BENCH_LANES_DIR) && mkdir -p $(BENCH_LANES_DIR)
	sed -E 's/^(\s*parameter int LANES = )[0-9]+$$/\1$(LANES)/' rtl/$(TOP).sv > $(BENCH_LANES_DIR)/$(TOP).sv
	@[ "$$(grep -c '^\s*parameter int LANES = $(LANES)$$' $(BENCH_LANES_DIR)/$(TOP).sv)" = 1 ] \
		&& diff <(grep -v 'parameter int LANES' rtl/$(TOP).sv) <(grep -v 'parameter int LANES' $(BENCH_LANES_DIR)/$(TOP).sv) \
		|| { echo "the LANES default of rtl/$(TOP).sv was not replaced"; exit 1; }
	@failed=0; count=0; \
	while read -r name args; do \
		count=$$((count + 1)); \
		echo "bench run $$name at $(LANES) lanes"; \
		if $(call bench_run,$(BENCH_LANES_RTL),$$args,$(BENCH_LANES_DIR)/$$name.log); then \
			echo "  passed"; \
		else \
			grep -m 1 "BENCH FAIL" $(BENCH_LANES_DIR)/$$name.log | sed 's/^/  /'; \
			echo "  FAILED, see $(BENCH_LANES_DIR)/$$name.log"; failed=1; \
		fi; \
	done < <(RUNS='$(RUNS)' $(BENCH_RUN_LIST)); \
	echo "$$count runs at $(LANES) lanes"; \
	[ $$count -gt 0 ] && [ $$failed = 0 ]

# Equivalence with the RTL, for the synthesised netlist and the final one of the layout
EQUIV_DIR := $(BUILD)/equiv
EQUIV_FINAL_NETLIST := $(BUILD)/layout/5_final.v
EQUIV_LIBS := $(foreach vt,RVT LVT SLVT,$(foreach group,INVBUF SIMPLE AO OA SEQ,\
	$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib*)))
EQUIV_LIBS += $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib
EQUIV_WALL_S ?= 1800

# Hold the reset for 12 edges at power-up. It passes three registers before the units see it, and eqcheck's resets
# listing of the synthesised netlist grows from 1,624 set registers at 4 edges to 5,630 at 8 and stays at 5,848 from 12
# to 40. rst_n is free after that, so later resets of any length are still compared.
EQUIV_RESET_CYCLES := 12
EQUIV_THREADS ?= $(TOOL_THREADS)

.PHONY: equiv-synth equiv-final equiv-case

equiv-synth: $(EQUIV_DIR)/synth.pass
equiv-final: $(EQUIV_DIR)/final.pass
equiv-case: $(EQUIV_DIR)/case.pass

# Write the word-level reference of the RTL: $(1) folder, $(2) more options
define equiv_reference
	@rm -rf $(EQUIV_DIR)/$(1)
	@mkdir -p $(EQUIV_DIR)/$(1)
	$(SYNTH) ref --top $(TOP) $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) $(2) --threads $(EQUIV_THREADS) \
		-o $(EQUIV_DIR)/$(1)/reference.v --findings $(EQUIV_DIR)/$(1)/findings.txt $(RTL_FILES) \
		> $(EQUIV_DIR)/$(1)/reference.log 2>&1 || { cat $(EQUIV_DIR)/$(1)/reference.log; exit 1; }
	@grep -v "^file \|^module \|^wire \|^memory \|^box \|^warning \|^x " $(EQUIV_DIR)/$(1)/findings.txt \
		&& { echo "reference findings beyond x values, which the job does not cover"; exit 1; } || true
endef

# Write the job and run the check in the real folder, with the inputs one level below: $(1) folder, $(2) more keys,
# $(3) the exit status that passes (0 equivalent, 1 not equivalent)
define equiv_run
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/$(1)/stages
	@{ echo "input_paths:"; \
	   echo "  - ['$(1)/reference.v', '$(1)/reference.v.boxes']"; \
	   echo "  - ['$(1)/netlist.v', '$(1)/reference.v.boxes']"; \
	   echo "verilog_design1_top: '$(TOP)'"; \
	   echo "verilog_design2_top: '$(TOP)'"; \
	   printf "liberty_files: [%s]\n" "$$(printf "'%s', " $(EQUIV_LIBS) | sed 's/, $$//')"; \
	   echo "mode: replace"; \
	   echo "golden_x: dont_care"; \
	   echo "coarse_cells: true"; \
	   echo "clock: ['clk']"; \
	   echo "reset: {rst_n: 0}"; \
	   echo "reset_cycles: $(EQUIV_RESET_CYCLES)"; \
	   $(2) \
	   echo "hints: ['$(1)/stages']"; \
	   echo "report_json: '$(1)/report.json'"; \
	   echo "log_file: '$(1)/log.txt'"; \
	   echo "threads: $(EQUIV_THREADS)"; \
	   echo "budget_wall_s: $(EQUIV_WALL_S)"; } > $(EQUIV_DIR)/$(1).yaml
	@echo "equivalence check $(1), job $(EQUIV_DIR)/$(1).yaml"
	@cd "$$(realpath $(EQUIV_DIR))" && start=$$SECONDS && { $(EQCHECK) --config $(1).yaml > $(1)/run.txt 2>&1; \
		status=$$?; echo "exit $$status after $$((SECONDS - start)) s"; tail -n 1 $(1)/run.txt; [ $$status = $(3) ]; }
	@touch $@
endef

# Synthesised netlist against the RTL, with the stages of synthesis as hints
$(EQUIV_DIR)/synth.pass: $(SYNTH_NETLIST) $(RTL_FILES) tools/tools.mk
	@rm -f $@
	$(call equiv_reference,synth,)
	cp $(SYNTH_NETLIST) $(EQUIV_DIR)/synth/netlist.v
	$(call equiv_run,synth,,0)

# Final netlist against the RTL, in functional mode: scan shift held off and the scan outputs taken off both sides
$(EQUIV_DIR)/final.pass: $(BUILD)/layout/5_final.def $(SYNTH_NETLIST) $(RTL_FILES) tools/tools.mk tools/equiv_remove_ports.py
	@rm -f $@
	$(call equiv_reference,final,--remove-port scan_out)
	python3 tools/equiv_remove_ports.py $(EQUIV_FINAL_NETLIST) $(EQUIV_DIR)/final/netlist.v scan_out
	$(call equiv_run,final,echo "constants: {scan_en: 0}";,0)

# Show that the check finds a fault: the synthesised netlist with bitmap_valid inverted must come out not equivalent
$(EQUIV_DIR)/case.pass: $(SYNTH_NETLIST) $(RTL_FILES) tools/tools.mk tools/equiv_flip_output.py
	@rm -f $@
	$(call equiv_reference,case,)
	python3 tools/equiv_flip_output.py $(SYNTH_NETLIST) $(EQUIV_DIR)/case/netlist.v bitmap_valid
	$(call equiv_run,case,,1)
