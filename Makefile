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

# Whole sign-off, after every stage is rebuilt, and the project's own checks
signoff: synth $(FLOW_SIGNOFF_TARGETS)
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS)
	$(MAKE) equiv checks check-cases targets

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

ci-floorplan:
	python3 scripts/check_floorplan.py

FORCE:
