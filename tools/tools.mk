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
