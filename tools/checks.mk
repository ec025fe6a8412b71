# Own checks: reset from unknown state, scan shift and clock report, each with the bad input that it must fail

CHECKS_DIR := $(BUILD)/checks
LAYOUT_DIR ?= $(BUILD)/layout
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
CHECK_TIMEOUT ?= 900

# Cell models: the kit's RVT files, and run-time copies renamed for the LVT and SLVT cells, which have none
KIT_CELL_MODELS := $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_*.v)
VT_CELL_MODELS := $(foreach vt,LVT SLVT,$(foreach file,$(notdir $(KIT_CELL_MODELS)),\
	$(CHECKS_DIR)/cells/$(subst RVT,$(vt),$(file))))
CELL_MODELS_MADE := $(CHECKS_DIR)/cells/made
CHECK_CELL_LIBRARIES := $(foreach file,$(KIT_CELL_MODELS) $(VT_CELL_MODELS),-v $(file))
CHECK_SIM := $(SIM) sim --seed 1 -nospecify --timescale 1ns/1ps

$(CELL_MODELS_MADE): $(KIT_CELL_MODELS)
	@mkdir -p $(@D)
	@test -n "$(KIT_CELL_MODELS)" || { echo "no cell models in $(PLATFORM_DIR)/verilog/stdcell"; exit 1; }
	@for file in $(KIT_CELL_MODELS); do \
		for vt in L SL; do \
			sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$file > $(@D)/$$(basename $$file | sed "s/RVT/$${vt}VT/"); \
		done; \
	done
	@touch $@

.PHONY: checks check-cases check-reset check-reset-rtl check-reset-netlist check-reset-case \
	check-scan check-scan-case check-clock check-clock-case check-clock-uncertainty-case check-clock-window-case

checks: check-reset check-scan check-clock
check-cases: check-reset-case check-scan-case check-clock-case check-clock-uncertainty-case check-clock-window-case \
	check-floorplan-case check-spare-case check-gate-case

# Reset from unknown state: $(1) run name, $(2) design files, $(3) plusargs
RESET_DIR := $(CHECKS_DIR)/reset
define reset_run
	@mkdir -p $(RESET_DIR)
	@echo "reset check $(1)"
	@if timeout $(CHECK_TIMEOUT) $(CHECK_SIM) --top reset_x_tb $(CHECK_CELL_LIBRARIES) $(2) tests/reset_x_tb.sv $(3) \
		> $(RESET_DIR)/$(1).log 2>&1 && [ "$$(tail -n 1 $(RESET_DIR)/$(1).log)" = "RESET X PASS" ]; then \
		grep "rose" $(RESET_DIR)/$(1).log; echo "  passed"; \
	else \
		grep -m 20 "ERROR\|FAIL\|error" $(RESET_DIR)/$(1).log; echo "  FAILED, see $(RESET_DIR)/$(1).log"; exit 1; \
	fi
endef

RESET_NETLIST ?= $(SYNTH_NETLIST)
RESET_RUN ?= netlist

check-reset: check-reset-rtl check-reset-netlist

check-reset-rtl: $(CELL_MODELS_MADE)
	$(call reset_run,rtl,$(RTL_FILES) $(MACRO_MODELS),)
	$(call reset_run,rtl_x_data,$(RTL_FILES) $(MACRO_MODELS),+x_data)

check-reset-netlist: $(RESET_NETLIST) $(CELL_MODELS_MADE)
	$(call reset_run,$(RESET_RUN),$(RESET_NETLIST) $(MACRO_MODELS),)
	$(call reset_run,$(RESET_RUN)_x_data,$(RESET_NETLIST) $(MACRO_MODELS),+x_data)

# Show that the reset check fails on RTL whose build_ready register has lost its reset
RESET_CASE_DIR := $(CHECKS_DIR)/reset_case
check-reset-case: $(CELL_MODELS_MADE)
	@rm -rf $(RESET_CASE_DIR) && mkdir -p $(RESET_CASE_DIR)
	@cp --parents $(RTL_FILES) $(RESET_CASE_DIR)
	patch -d $(RESET_CASE_DIR) -p1 --no-backup-if-mismatch < tests/cases/reset_x_ready_without_reset.patch
	@echo "reset check on $(RESET_CASE_DIR), which must fail"
	@if timeout $(CHECK_TIMEOUT) $(CHECK_SIM) --top reset_x_tb $(CHECK_CELL_LIBRARIES) \
		$(addprefix $(RESET_CASE_DIR)/,$(RTL_FILES)) $(MACRO_MODELS) tests/reset_x_tb.sv > $(RESET_CASE_DIR)/run.log 2>&1; then \
		echo "the reset check passed RTL without the ready reset"; exit 1; fi
	@grep -m 3 "unknown control output\|not both low" $(RESET_CASE_DIR)/run.log
	@tail -n 1 $(RESET_CASE_DIR)/run.log | grep "RESET X FAIL"

# Scan shift on a layout netlist, by default the final one, with the stitch's own listing of the chains
SCAN_DEF ?= $(LAYOUT_DIR)/5_final.def
SCAN_LISTING ?= $(LAYOUT_DIR)/scan_chains.txt
SCAN_DIR := $(CHECKS_DIR)/scan/$(basename $(notdir $(SCAN_DEF)))
SCAN_SIM = $(CHECK_SIM) --top scan_shift_tb $(CHECK_CELL_LIBRARIES) $(foreach file,$(MACRO_MODELS),-v $(file)) \
	+incdir+$(SCAN_DIR)

$(SCAN_DIR)/netlist.v: $(SCAN_DEF) scripts/write_netlist.tcl
	@mkdir -p $(@D)
	PLATFORM_DIR=$(PLATFORM_DIR) NETLIST_DEF=$(SCAN_DEF) NETLIST_OUT=$@ NETLIST_PLACES=$(SCAN_DIR)/places.txt \
		$(PNR) -exit scripts/write_netlist.tcl > $(SCAN_DIR)/write_netlist.log 2>&1 \
		|| { tail -n 20 $(SCAN_DIR)/write_netlist.log; rm -f $@; exit 1; }

$(SCAN_DIR)/scan_chains.svh: $(SCAN_DIR)/netlist.v $(SCAN_LISTING) scripts/scan_shift_sim.py
	python3 scripts/scan_shift_sim.py prepare --netlist $< --places $(SCAN_DIR)/places.txt \
		--listing $(SCAN_LISTING) --table $(SCAN_DIR)/chains.txt --header $@

check-scan: $(SCAN_DIR)/scan_chains.svh $(CELL_MODELS_MADE)
	@echo "scan shift on $(SCAN_DIR)/netlist.v"
	@timeout $(CHECK_TIMEOUT) $(SCAN_SIM) $(SCAN_DIR)/netlist.v tests/scan_shift_tb.sv > $(SCAN_DIR)/shift.log 2>&1; \
		status=$$?; python3 scripts/scan_shift_sim.py judge --table $(SCAN_DIR)/chains.txt --log $(SCAN_DIR)/shift.log \
		&& [ $$status = 0 ]

# Show that the scan check fails on the same netlist with one flop's scan input re-tied past its neighbour
check-scan-case: $(SCAN_DIR)/scan_chains.svh $(CELL_MODELS_MADE)
	python3 tests/cases/break_scan_chain.py --netlist $(SCAN_DIR)/netlist.v --chain 5 --out $(SCAN_DIR)/broken.v
	@echo "scan shift on $(SCAN_DIR)/broken.v, which must fail"
	@if timeout $(CHECK_TIMEOUT) $(SCAN_SIM) $(SCAN_DIR)/broken.v tests/scan_shift_tb.sv > $(SCAN_DIR)/broken.log 2>&1; then \
		echo "the simulator passed the broken chain"; exit 1; fi
	@if python3 scripts/scan_shift_sim.py judge --table $(SCAN_DIR)/chains.txt --log $(SCAN_DIR)/broken.log; then \
		echo "the judge passed the broken chain"; exit 1; fi
	@if python3 scripts/scan_shift_sim.py prepare --netlist $(SCAN_DIR)/broken.v --places $(SCAN_DIR)/places.txt \
		--listing $(SCAN_LISTING) --table $(SCAN_DIR)/broken_chains.txt --header $(SCAN_DIR)/broken.svh; then \
		echo "the trace passed the broken chain"; exit 1; fi

# Clock report on the final layout, at the slow and fast corners, with its SPEF. The routing stage is left out: the
# recovery stage after it mends the hold into the bank inputs that the latency window needs, and changes no clock
# cell. The tree stage's placement estimates read the insertion delay about 40 ps longer than the extracted wires do.
CLOCK_DIR := $(CHECKS_DIR)/clock
CLOCK_LAYOUT_DIR ?= $(LAYOUT_DIR)
CLOCK_RUNS ?= 5_final:SS 5_final:FF

# Report one stage at one corner: $(1) DEF, $(2) SPEF or nothing, $(3) corner, $(4) SDC, $(5) report name
define clock_run
	PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_THREADS=$(TOOL_THREADS) CLOCK_DEF=$(1) CLOCK_SPEF=$(2) CLOCK_CORNER=$(3) \
		CLOCK_SDC=$(4) CLOCK_REPORT=$(CLOCK_DIR)/$(5).rpt \
		timeout $(CHECK_TIMEOUT) $(PNR) -exit scripts/clock_report.tcl > $(CLOCK_DIR)/$(5).log 2>&1
endef

check-clock: $(foreach run,$(CLOCK_RUNS),$(CLOCK_LAYOUT_DIR)/$(firstword $(subst :, ,$(run))).def)
	@mkdir -p $(CLOCK_DIR)
	@failed=0; \
	for run in $(CLOCK_RUNS); do \
		stage=$${run%%:*}; corner=$${run##*:}; spef=""; \
		if [ -f $(CLOCK_LAYOUT_DIR)/$$stage.spef ]; then spef=$(CLOCK_LAYOUT_DIR)/$$stage.spef; fi; \
		echo "clock report of $$stage at $$corner"; \
		if $(call clock_run,$(CLOCK_LAYOUT_DIR)/$$stage.def,$$spef,$$corner,$(FUNC_SDC),$${stage}_$$corner); then :; \
		else failed=1; fi; \
		grep "^skew\|^insertion\|^window\|^widest\|^port registers\|^clock_report" $(CLOCK_DIR)/$${stage}_$$corner.log \
			|| tail -n 5 $(CLOCK_DIR)/$${stage}_$$corner.log; \
	done; \
	[ $$failed = 0 ]

# Show that the clock report fails on a small design with one flop behind twelve buffers
check-clock-case:
	@mkdir -p $(CLOCK_DIR)
	@echo "clock report of tests/cases/clock_skewed.def, which must fail"
	@$(call clock_run,tests/cases/clock_skewed.def,,SS,tests/cases/clock_skewed.sdc,case); status=$$?; \
	if [ $$status = 0 ]; then echo "the clock report passed the skewed case"; exit 1; fi; \
	grep "^skew.*MISSED" $(CLOCK_DIR)/case.log && grep "^clock_report: FAIL: target missed" $(CLOCK_DIR)/case.log \
		|| { tail -n 5 $(CLOCK_DIR)/case.log; exit 1; }; \
	[ $$status = 1 ] || { echo "the clock report ended with status $$status, not 1"; exit 1; }; \
	echo "clock report of the skewed case: exit $$status"

# Show that the clock report fails the same small design when a pin list of the SDC has one check's uncertainty alone
check-clock-uncertainty-case:
	@mkdir -p $(CLOCK_DIR)
	@echo "clock report of tests/cases/clock_skewed.def with tests/cases/clock_one_sided.sdc, which must fail"
	@$(call clock_run,tests/cases/clock_skewed.def,,SS,tests/cases/clock_one_sided.sdc,uncertainty_case); status=$$?; \
	if [ $$status = 0 ]; then echo "the clock report passed the one-sided uncertainty"; exit 1; fi; \
	grep "^clock_report: ERROR: the SDC gives u_bank/clk a hold uncertainty alone" $(CLOCK_DIR)/uncertainty_case.log \
		|| { tail -n 5 $(CLOCK_DIR)/uncertainty_case.log; exit 1; }; \
	echo "clock report of the one-sided uncertainty case: exit $$status"

# The clock uncertainty that laypnr and OpenROAD give a check that a pin's constraint leaves out, on the small design
# with the one-sided and the two-sided SDC (tools/README.rst, Clock uncertainty at a pin); it judges nothing
UNCERTAINTY_DIR := $(CHECKS_DIR)/uncertainty

.PHONY: uncertainty-paths
uncertainty-paths:
	@mkdir -p $(UNCERTAINTY_DIR)
	@for tool in laypnr openroad; do \
		for case in clock_one_sided clock_skewed; do \
			flags="-exit"; if [ $$tool = openroad ]; then flags="-no_init -exit"; fi; \
			log=$(UNCERTAINTY_DIR)/$${tool}_$$case.log; \
			PLATFORM_DIR=$(PLATFORM_DIR) UNCERTAINTY_SDC=tests/cases/$$case.sdc \
				timeout $(CHECK_TIMEOUT) $$tool $$flags scripts/uncertainty_paths.tcl > $$log 2>&1 \
				|| { tail -n 5 $$log; exit 1; }; \
			echo "$$tool, tests/cases/$$case.sdc:"; grep "^setup\|^hold\|clock uncertainty\|slack (" $$log; \
		done; \
	done

# Show that the clock report fails the final layout at FF on a bank latency window of 0 to 60 ps. It must fail on the
# window line as a missed target, not on an error.
CLOCK_FINAL := $(LAYOUT_DIR)/5_final

check-clock-window-case: $(CLOCK_FINAL).def
	@mkdir -p $(CLOCK_DIR)
	@echo "clock report of $(CLOCK_FINAL).def at FF with a bank latency window of 0 to 60 ps, which must fail"
	@CLOCK_BANK_WINDOW="0 60" $(call clock_run,$(CLOCK_FINAL).def,$(CLOCK_FINAL).spef,FF,$(FUNC_SDC),window_case); \
	status=$$?; \
	if [ $$status = 0 ]; then echo "the clock report passed the 60 ps window"; exit 1; fi; \
	grep "^window 0.0 to 60.0 ps at FF  MISSED" $(CLOCK_DIR)/window_case.log \
		|| { tail -n 5 $(CLOCK_DIR)/window_case.log; exit 1; }; \
	[ $$status = 1 ] || { echo "the clock report ended with status $$status, not 1"; exit 1; }

# Hold at FF in the flow's own timing against sign-off's, end by end, on the final layout. The 100 worst sign-off
# hold ends must agree within 0.5 ps. Run it after a sign-off run of the same layout and constraints.
HOLD_DIR := $(CHECKS_DIR)/hold
HOLD_LAYOUT ?= $(LAYOUT_DIR)/5_final.odb
HOLD_SPEF ?= $(LAYOUT_DIR)/5_final.spef
HOLD_SIGNOFF ?= $(BUILD)/signoff/$(TOP)/timing/func/FF/sta.tsv

.PHONY: check-hold-agreement check-hold-agreement-case

$(HOLD_DIR)/flow_hold.tsv: $(HOLD_LAYOUT) $(HOLD_SPEF) $(FUNC_SDC) constraints/common.sdc scripts/hold_agreement.tcl
	@mkdir -p $(HOLD_DIR)
	@echo "hold of $(HOLD_LAYOUT) at FF in the flow's timing"
	@PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_FLOW=$(CURDIR)/flow LAYOUT_THREADS=$(TOOL_THREADS) \
		HOLD_DB=$(abspath $(HOLD_LAYOUT)) HOLD_SPEF=$(abspath $(HOLD_SPEF)) HOLD_SDC=$(abspath $(FUNC_SDC)) \
		HOLD_OUT=$(abspath $@) \
		timeout $(CHECK_TIMEOUT) $(PNR) -exit scripts/hold_agreement.tcl > $(HOLD_DIR)/flow_hold.log 2>&1 \
		|| { rm -f $@; tail -n 20 $(HOLD_DIR)/flow_hold.log; exit 1; }
	@grep "^hold_agreement:" $(HOLD_DIR)/flow_hold.log

check-hold-agreement: $(HOLD_DIR)/flow_hold.tsv $(HOLD_SIGNOFF)
	@echo "agreement with $(HOLD_SIGNOFF)"
	python3 scripts/hold_agreement.py --flow $< --signoff $(HOLD_SIGNOFF) --table $(HOLD_DIR)/agreement.tsv

# Show that the comparison fails when the flow reads every hold slack 1 ps better, as the router's own extraction
# made it read release 1.2's layout
check-hold-agreement-case: $(HOLD_DIR)/flow_hold.tsv $(HOLD_SIGNOFF)
	python3 tests/cases/shift_hold_slacks.py $< --ps 1.0 --out $(HOLD_DIR)/flow_hold_shifted.tsv
	@echo "agreement of the shifted table, which must fail"
	@if python3 scripts/hold_agreement.py --flow $(HOLD_DIR)/flow_hold_shifted.tsv --signoff $(HOLD_SIGNOFF) \
		--table $(HOLD_DIR)/agreement_shifted.tsv > $(HOLD_DIR)/case.log 2>&1; then \
		tail -n 3 $(HOLD_DIR)/case.log; echo "the comparison passed a table 1 ps off"; exit 1; fi
	@grep "^hold_agreement: FAILED" $(HOLD_DIR)/case.log
