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

$(BUILD)/bench/passed: $(BUILD)/bench/inputs.sha256
	@rm -f $@
	@failed=0; \
	while read -r name args; do \
		echo "bench run $$name"; \
		if $(SIM) sim --top $(BENCH_TOP) --seed 1 -nospecify $(SIM_CELL_LIBRARIES) $(RTL_FILES) $(MACRO_MODELS) $(BENCH_FILES) \
			$$args +period_ns=$(BENCH_PERIOD_NS) > $(BUILD)/bench/$$name.log 2>&1 \
			&& [ "$$(tail -n 1 $(BUILD)/bench/$$name.log)" = "BENCH PASS" ] \
			&& ! grep -q "BENCH FAIL" $(BUILD)/bench/$$name.log; then \
			echo "  passed"; \
		else \
			echo "  FAILED, see $(BUILD)/bench/$$name.log"; failed=1; \
		fi; \
	done < <(python3 -c 'import json; [print(a.replace(" ", ",").lstrip("+").replace(",+", ","), a) for a in json.load(open("design.json"))["bench"]["plusargs"]]'); \
	[ $$failed = 0 ] && touch $@

# Equivalence of the synthesised netlist with the RTL, run in the real build folder because the checker refuses links
EQUIV_LIBS := $(foreach vt,RVT LVT SLVT,$(foreach group,INVBUF SIMPLE AO OA SEQ,\
	$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib*)))
EQUIV_LIBS += $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib
EQUIV_WALL_S ?= 900

$(SYNTH_DIR)/equiv.pass: $(SYNTH_NETLIST)
	@rm -f $@
	@mkdir -p $(SYNTH_DIR)/equiv
	@{ echo "input_paths:"; \
	   echo "  - ['synth/reference.v', 'synth/reference.v.boxes']"; \
	   echo "  - ['synth/$(TOP).v', 'synth/reference.v.boxes']"; \
	   echo "verilog_design1_top: '$(TOP)'"; \
	   echo "verilog_design2_top: '$(TOP)'"; \
	   printf "liberty_files: [%s]\n" "$$(printf "'%s', " $(EQUIV_LIBS) | sed 's/, $$//')"; \
	   echo "mode: replace"; \
	   echo "golden_x: free"; \
	   echo "coarse_cells: true"; \
	   echo "clock: ['clk']"; \
	   echo "hints: ['synth/stages']"; \
	   echo "report_json: 'synth/equiv/report.json'"; \
	   echo "log_file: 'synth/equiv/log.txt'"; \
	   echo "threads: $(TOOL_THREADS)"; \
	   echo "budget_wall_s: $(EQUIV_WALL_S)"; } > $(SYNTH_DIR)/equiv/job.yaml
	@echo "equivalence of $(SYNTH_NETLIST) with the RTL"
	cd $(realpath $(BUILD)) && $(EQCHECK) --config synth/equiv/job.yaml > synth/equiv/run.txt 2>&1 \
		|| { tail -n 3 synth/equiv/run.txt; exit 1; }
	@tail -n 1 $(SYNTH_DIR)/equiv/run.txt
	@touch $@
