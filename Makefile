# Alaotra-CF build

SHELL := /bin/bash
.DELETE_ON_ERROR:

export FLOW_HOME ?= /opt/orfs/flow

TOP := alaotra_cf
BUILD := build
CONFIG := signoff/$(TOP).toml
SIGNOFF_JOBS ?= 4

# Read the sources from the design description
design_list = $(shell python3 -c 'import json, sys; d = json.load(open("design.json")); print(" ".join($(1)))')
RTL_FILES := $(call design_list,d["files"])
BENCH_TOP := $(call design_list,[d["bench"]["top"]])
BENCH_FILES := $(call design_list,d["bench"]["files"])
MACRO_MODELS := tb/fakeram_256x64.v
FUNC_SDC := constraints/func.sdc
SHIFT_SDC := constraints/shift.sdc
SDC_FILES := $(FUNC_SDC) $(SHIFT_SDC) constraints/common.sdc

# Hand-over from synthesis to the layout flow
SYNTH_DIR := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v

.PHONY: all synth equiv model bench signoff targets ci ci-function ci-flow ci-early ci-floorplan FORCE
all: synth

# Rewrite a stage's input digest only when an input's content changes, so that stages follow content and not dates
define digest
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $(@D) changed"; fi
endef

include tools/tools.mk
include flow/flow.mk
include tools/checks.mk

# Synthesis
synth: $(SYNTH_NETLIST)

$(SYNTH_DIR)/inputs.sha256: FORCE
	$(call digest,design.json $(RTL_FILES) $(SDC_FILES) $(SYNTH_SCRIPT) tools/tools.mk)

# Equivalence of the synthesised and the final netlist with the RTL
equiv: equiv-synth equiv-final

# Protocol models, outside CI
model:
	$(MAKE) -C model/murphi

# Testbench on the RTL
bench: $(BUILD)/bench/passed

$(BUILD)/bench/inputs.sha256: FORCE
	$(call digest,design.json $(RTL_FILES) $(BENCH_FILES) $(MACRO_MODELS) tools/tools.mk)

# Whole sign-off: rebuild every stage, run the sign-off command with --record, then every own check on the final
# layout. Every part runs even after another has failed, and the run fails if any part fails or the verdict is
# not SIGNOFF PASS.
PARTS_DIR := $(BUILD)/signoff_parts
FINAL_DEF := $(BUILD)/layout/5_final.def

# The scan check writes the final netlist without physical cells, which the reset check then simulates
SCAN_NETLIST := $(BUILD)/checks/scan/5_final/netlist.v

# Run one part, keeping its log and wall time: $(1) name, $(2) command. A part that fails is listed when
# signoff/pending has a row under its name.
define signoff_part
	@echo "part $(1): $(2)"
	@start=$$(date +%s); \
	if $(2) > $(PARTS_DIR)/$(1).log 2>&1; then status=passed; \
	elif grep -q "^$(1) " signoff/pending; then status=listed; else status=FAILED; fi; \
	printf '%s\t%s\t%s\t%s\n' "$(1)" "$$status" "$$(( $$(date +%s) - start ))" "$(2)" >> $(PARTS_DIR)/parts.tsv; \
	tail -n 2 $(PARTS_DIR)/$(1).log | sed 's/^/  /'; echo "  $$status"
endef

signoff:
	@rm -rf $(PARTS_DIR) && mkdir -p $(PARTS_DIR)
	@printf 'part\tstatus\tseconds\tcommand\n' > $(PARTS_DIR)/parts.tsv
	@git rev-parse HEAD > $(PARTS_DIR)/commit.txt
	@git status --porcelain >> $(PARTS_DIR)/commit.txt
	$(call signoff_part,layout,$(MAKE) synth final-gate gds)
	$(call signoff_part,signoff,signoff run $(CONFIG) -j $(SIGNOFF_JOBS) --record)
	$(call signoff_part,hold_agreement,$(MAKE) check-hold-agreement)
	$(call signoff_part,equivalence,$(MAKE) equiv)
	$(call signoff_part,reset,$(MAKE) check-reset)
	$(call signoff_part,scan_shift,$(MAKE) check-scan SCAN_DEF=$(FINAL_DEF))
	$(call signoff_part,reset_final,$(MAKE) check-reset-netlist RESET_NETLIST=$(SCAN_NETLIST) RESET_RUN=final)
	$(call signoff_part,clock,$(MAKE) check-clock)
	$(call signoff_part,targets,$(MAKE) targets)
	$(call signoff_part,pin_order,$(MAKE) check-pin-order)
	$(call signoff_part,floorplan,$(MAKE) ci-floorplan)
	$(call signoff_part,spares,$(MAKE) check-spares)
	$(call signoff_part,failing_cases,$(MAKE) check-cases equiv-case check-hold-agreement-case)
	@echo "verdict: $$(tail -n 1 $(PARTS_DIR)/signoff.log)"
	@column -t -s "$$(printf '\t')" $(PARTS_DIR)/parts.tsv | cut -c 1-100
	@if grep -q "FAILED" $(PARTS_DIR)/parts.tsv; then echo "make signoff: FAILED"; exit 1; fi
	@tail -n 1 $(PARTS_DIR)/signoff.log | grep -q "^SIGNOFF PASS" || { echo "make signoff: FAILED, not SIGNOFF PASS"; exit 1; }
	@if grep -q "	listed	" $(PARTS_DIR)/parts.tsv; then \
		echo "make signoff: every part passed or failed as listed in signoff/pending"; \
	else echo "make signoff: every part passed"; fi

# Hold-buffer and SLVT shares of the final layout
targets: $(LAYOUT_DIR)/5_final.def
	python3 scripts/report_targets.py $(LAYOUT_DIR)/5_final.def --json $(LAYOUT_DIR)/reports/targets.json

# Continuous integration steps, each run by .ci/run
ci: ci-function ci-flow equiv ci-early ci-floorplan checks check-cases

ci-function:
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out $(BUILD)/ci/function

ci-flow: synth
	@test -n "$(strip $(FLOW_CI_TARGETS))" || { echo "flow/flow.mk names no FLOW_CI_TARGETS"; exit 1; }
	$(MAKE) $(FLOW_CI_TARGETS)

# Judge the constraints on the placed design, or on the synthesised netlist until the flow places one
EARLY_INPUT := $(or $(strip $(FLOW_PLACED_DEF)),$(SYNTH_NETLIST))

ci-early: $(EARLY_INPUT)
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS) --early $(EARLY_INPUT) --out $(BUILD)/ci/early

# The chains are stitched on the clock tree, so the floorplan and scan targets are held on the final layout
ci-floorplan: $(FINAL_DEF)
	python3 scripts/check_floorplan.py --def $(FINAL_DEF)
	python3 scripts/scan_chain_report.py $(FINAL_DEF)

# Pin order, outline and pin places of the final layout against release 1.1's committed report
PIN_ORDER_REFERENCE := tests/cases/pin_order_release_1.1.tsv
.PHONY: check-pin-order check-pin-order-case
check-pin-order: $(FINAL_DEF)
	@mkdir -p $(CHECKS_DIR)
	python3 scripts/pin_report.py $(FINAL_DEF) --out $(CHECKS_DIR)/pin_order.tsv
	@if diff <(grep -v '^#' $(PIN_ORDER_REFERENCE)) <(grep -v '^#' $(CHECKS_DIR)/pin_order.tsv) > $(CHECKS_DIR)/pin_order.diff; \
	then echo "pin order: $$(grep -vc '^#' $(CHECKS_DIR)/pin_order.tsv) lines equal to $(PIN_ORDER_REFERENCE)"; \
	else head -n 20 $(CHECKS_DIR)/pin_order.diff; echo "pin order: FAILED, differs from $(PIN_ORDER_REFERENCE)"; exit 1; fi

# Show that the pin order check fails on the final layout with probe_data[0] moved up the west edge
check-cases: check-pin-order-case
check-pin-order-case: $(FINAL_DEF)
	@mkdir -p $(CHECKS_DIR)/pin_order_case
	sed -E '/^    - probe_data\[0\] \+ NET/,/FIXED/ s/FIXED \( (-?[0-9]+) (-?[0-9]+) \)/FIXED ( \1 90000 )/' $(FINAL_DEF) \
		> $(CHECKS_DIR)/pin_order_case/moved_pin.def
	@if cmp -s $(FINAL_DEF) $(CHECKS_DIR)/pin_order_case/moved_pin.def; then echo "the case moved no pin"; exit 1; fi
	@if $(MAKE) --no-print-directory check-pin-order FINAL_DEF=$(CHECKS_DIR)/pin_order_case/moved_pin.def \
		CHECKS_DIR=$(CHECKS_DIR)/pin_order_case > $(CHECKS_DIR)/pin_order_case/run.log 2>&1; then \
		cat $(CHECKS_DIR)/pin_order_case/run.log; echo "the pin order check passed a moved pin"; exit 1; fi
	@grep "probe_data\[0\]" $(CHECKS_DIR)/pin_order_case/pin_order.diff | head -n 2
	@grep "pin order: FAILED" $(CHECKS_DIR)/pin_order_case/run.log

# Picture of the scan chains in shift order over the placed cells of the final layout
.PHONY: scan-picture
scan-picture: $(FINAL_DEF)
	python3 scripts/scan_chain_report.py $(FINAL_DEF) --out $(BUILD)/scan_chains.tsv
	$(PICTURE_PYTHON) scripts/layout_picture.py --def $(FINAL_DEF) --lef $(LAYOUT_LEFS) --style placed --width 900 \
		--chains $(BUILD)/scan_chains.tsv --png doc/images/scan_chains.png
	@size=$$(stat -c %s doc/images/scan_chains.png); echo "doc/images/scan_chains.png: $$size bytes"; [ $$size -lt 300000 ]

# Show that the scan order check fails on a chain that takes a clock leaf in two runs
.PHONY: check-scan-order-case
check-cases: check-scan-order-case
check-scan-order-case:
	@echo "scan order of tests/cases/scan_order_split_leaf.def, which must fail"
	@if python3 scripts/scan_chain_report.py tests/cases/scan_order_split_leaf.def --chains 1 \
		> $(BUILD)/scan_order_case.log; then cat $(BUILD)/scan_order_case.log; echo "the scan order check passed a split leaf"; exit 1; fi
	@grep "FAIL: 1 chains take a clock leaf in more than one run" $(BUILD)/scan_order_case.log

FORCE:

# Reports for the integrator, written into handoff/ from the final layout and committed
HANDOFF_COMMIT = $(shell git rev-parse --short HEAD)$(shell git status --porcelain -- design.json Makefile rtl constraints \
	flow scripts tools signoff | grep -q . && echo ' with uncommitted changes')
HANDOFF_DEF := $(FINAL_DEF)
HANDOFF_SPEF := $(LAYOUT_DIR)/5_final.spef
handoff_header = \# written by make handoff ($(1)) from $(HANDOFF_DEF) of commit $(HANDOFF_COMMIT)

.PHONY: handoff handoff-reports handoff-spares
handoff: views handoff-reports handoff-spares

# Table of the spares, a row a spare with its place and its tie nets
handoff-spares: $(HANDOFF_DEF)
	@mkdir -p handoff $(BUILD)/handoff
	python3 scripts/spare_report.py $(HANDOFF_DEF) --lef $(LAYOUT_LEFS) \
		--tsv handoff/spare_cells.tsv --header "$(call handoff_header,scripts/spare_report.py)" \
		> $(BUILD)/handoff/spare_cells.log || { cat $(BUILD)/handoff/spare_cells.log; exit 1; }
	@tail -n 1 $(BUILD)/handoff/spare_cells.log

handoff-reports: $(HANDOFF_DEF)
	@mkdir -p handoff $(BUILD)/handoff
	python3 scripts/pin_report.py $(HANDOFF_DEF) --out handoff/pin_order.tsv \
		--header "$(call handoff_header,scripts/pin_report.py)"
	@for corner in SS FF; do \
		echo "clock report at $$corner"; \
		PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_THREADS=$(LAYOUT_THREADS) CLOCK_DEF=$(HANDOFF_DEF) \
			CLOCK_SPEF=$(HANDOFF_SPEF) CLOCK_CORNER=$$corner CLOCK_SDC=$(FUNC_SDC) \
			CLOCK_REPORT=$(BUILD)/handoff/clock_$$corner.rpt CLOCK_SUMMARY=$(BUILD)/handoff/clock_$$corner.txt \
			timeout $(CHECK_TIMEOUT) $(PNR) -exit scripts/clock_report.tcl > $(BUILD)/handoff/clock_$$corner.log 2>&1 \
			|| { tail -n 5 $(BUILD)/handoff/clock_$$corner.log; exit 1; }; \
		{ echo "$(call handoff_header,scripts/clock_report.tcl)"; cat $(BUILD)/handoff/clock_$$corner.txt; } \
			> handoff/clock_$$corner.txt; \
	done
	python3 scripts/scan_chain_report.py $(HANDOFF_DEF) --out handoff/scan_chains.tsv \
		--header "$(call handoff_header,scripts/scan_chain_report.py)"
	python3 scripts/clock_tree_report.py --def $(HANDOFF_DEF) --lef $(LAYOUT_LEFS) --out handoff/clock_tree.txt \
		--header "$(call handoff_header,scripts/clock_tree_report.py)"
	@echo "hold-buffer share"
	@python3 scripts/report_targets.py $(HANDOFF_DEF) > $(BUILD)/handoff/hold_buffers.log \
		|| { cat $(BUILD)/handoff/hold_buffers.log; exit 1; }
	@{ echo "$(call handoff_header,scripts/report_targets.py)"; \
		echo "# share of standard-cell area; a chain of hold cells is placed by where it ends or starts"; \
		grep -v "PASS\|components in" $(BUILD)/handoff/hold_buffers.log | sed 's/^report_targets: //'; } \
		> handoff/hold_buffers.txt
	@cat handoff/hold_buffers.txt
