# Layout flow: floorplan, placement, clock tree, routing and final views

LAYOUT_DIR := $(BUILD)/layout
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
# KLayout's Python module draws the pictures and streams the GDS
PICTURE_PYTHON ?= $(or $(PYTHON_EXE),/opt/eda/bin/python)

LAYOUT_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(PLATFORM_DIR)/lef/fakeram_256x64.lef

# Run every stage on four threads, whatever the environment or make's command line says, so that a run in CI
# and a local one use the same count
override LAYOUT_THREADS := 4

# Every stage reads its inputs from the environment
LAYOUT_ENV = PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_FLOW=$(CURDIR)/flow LAYOUT_RESULTS=$(abspath $(LAYOUT_DIR)) \
	LAYOUT_THREADS=$(LAYOUT_THREADS) LAYOUT_NETLIST=$(abspath $(SYNTH_NETLIST)) LAYOUT_SDC=$(abspath $(FUNC_SDC)) \
	SCAN_EN_FREE=1 $(if $(LAYOUT_HOOKS_DIR),LAYOUT_HOOKS=$(abspath $(LAYOUT_HOOKS_DIR)))

# Run one stage, keeping its log
define run_stage
	@mkdir -p $(LAYOUT_DIR)/logs $(LAYOUT_DIR)/reports
	@echo "layout stage $(1)"
	$(LAYOUT_ENV) $(PNR) -exit flow/$(1).tcl > $(LAYOUT_DIR)/logs/$(1).log 2>&1 \
		|| { tail -n 30 $(LAYOUT_DIR)/logs/$(1).log; exit 1; }
endef

# Platform views that the stages read, with the helper that the constraints source
LAYOUT_LIBS := $(foreach corner,SS FF,$(foreach vt,RVT LVT SLVT,$(foreach group,AO:211120 OA:211120 SIMPLE:211120 \
	INVBUF:220122 SEQ:220123,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(firstword $(subst :, ,$(group)))_$(vt)_$(corner)_nldm_$(lastword $(subst :, ,$(group))).lib*)))) \
	$(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
LAYOUT_PLATFORM := $(LAYOUT_LEFS) $(LAYOUT_LIBS) $(PLATFORM_DIR)/openRoad/make_tracks.tcl $(PLATFORM_DIR)/setRC.tcl \
	$(PLATFORM_DIR)/rcx_patterns.rules /opt/signoff/sdc.tcl

# Record the router's version and the thread count, rewritten only when one of them changes
$(LAYOUT_DIR)/environment.txt: FORCE
	@mkdir -p $(@D)
	@{ $(PNR) -version 2>&1 | head -n 1; echo "threads $(LAYOUT_THREADS)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "layout environment changed: $$(tr '\n' ' ' < $@)"; fi

# Every stage follows the content of these, besides its own scripts and the stage before it
LAYOUT_COMMON := flow/flow.mk flow/load.tcl flow/parasitics.tcl flow/extract.tcl flow/settings/floorplan.tcl $(SDC_FILES) \
	$(LAYOUT_DIR)/environment.txt $(LAYOUT_PLATFORM)

FLOORPLAN_INPUTS := $(SYNTH_NETLIST) $(LAYOUT_COMMON) flow/floorplan.py flow/pins.py flow/1_floorplan.tcl \
	flow/scan_swap.tcl flow/pdn.tcl flow/settings/pdn.tcl
PLACE_INPUTS := $(LAYOUT_DIR)/1_floorplan.def $(LAYOUT_COMMON) flow/2_place.tcl flow/read_registers.tcl flow/spares.tcl flow/spare_sites.py \
	flow/settings/place.tcl flow/flow_constraints.tcl flow/paths_by_unit.py
CTS_INPUTS := $(LAYOUT_DIR)/2_place.def $(LAYOUT_COMMON) flow/3_cts.tcl flow/settings/place.tcl \
	flow/scan_stitch.tcl flow/scan_order.py flow/hold_classes.tcl \
	flow/settings/cts.tcl flow/bank_clock_report.tcl flow/clock_report.tcl flow/flow_constraints.tcl
ROUTE_INPUTS := $(LAYOUT_DIR)/3_cts.def $(LAYOUT_COMMON) flow/4_route.tcl flow/settings/route.tcl \
	flow/stage_summary.tcl
RECOVER_INPUTS := $(LAYOUT_DIR)/4_route.def $(LAYOUT_COMMON) flow/4_recover.tcl flow/settings/recover.tcl \
	flow/settings/route.tcl flow/hold_classes.tcl flow/stage_summary.tcl
FINAL_INPUTS := $(LAYOUT_DIR)/4_recover.def $(LAYOUT_COMMON) flow/5_final.tcl flow/settings/route.tcl \
	flow/stage_summary.tcl flow/clock_report.tcl

.PHONY: layout floorplan place cts route recover final gds route-gate recover-gate final-gate layout-picture routed-picture check-floorplan-case \
	check-gate-case

layout: final gds
floorplan: $(LAYOUT_DIR)/1_floorplan.def
place: $(LAYOUT_DIR)/2_place.def
cts: $(LAYOUT_DIR)/3_cts.def
route: $(LAYOUT_DIR)/4_route.def
recover: $(LAYOUT_DIR)/4_recover.def
final: $(LAYOUT_DIR)/5_final.def
gds: $(LAYOUT_DIR)/$(TOP).gds

# Floorplan: outline and banks from the netlist's area, pins, scan flops, taps and grid
$(LAYOUT_DIR)/1_floorplan.sha256: $(SYNTH_NETLIST) $(LAYOUT_DIR)/environment.txt FORCE
	$(call digest,$(FLOORPLAN_INPUTS))

$(LAYOUT_DIR)/1_floorplan.def: $(LAYOUT_DIR)/1_floorplan.sha256
	python3 flow/floorplan.py --netlist $(SYNTH_NETLIST) --settings flow/settings/floorplan.tcl \
		--pdn-settings flow/settings/pdn.tcl \
		--lef $(LAYOUT_LEFS) --json $(LAYOUT_DIR)/floorplan.json --tcl $(LAYOUT_DIR)/floorplan_geometry.tcl
	python3 flow/pins.py --netlist $(SYNTH_NETLIST) --settings flow/settings/floorplan.tcl \
		--floorplan $(LAYOUT_DIR)/floorplan.json --tcl $(LAYOUT_DIR)/pins.tcl --order $(LAYOUT_DIR)/pin_order.tsv
	$(call run_stage,1_floorplan)

# Placement
$(LAYOUT_DIR)/2_place.sha256: $(LAYOUT_DIR)/1_floorplan.def $(LAYOUT_DIR)/environment.txt FORCE
	$(call digest,$(PLACE_INPUTS))

$(LAYOUT_DIR)/2_place.def: $(LAYOUT_DIR)/2_place.sha256
	$(call run_stage,2_place)
	python3 flow/paths_by_unit.py $(LAYOUT_DIR)/reports/2_place_paths.json > $(LAYOUT_DIR)/reports/2_place_paths_by_unit.txt

# Clock tree, with the bank clock pins hung on the register tree, scan chains stitched leaf by leaf, and repair
$(LAYOUT_DIR)/3_cts.sha256: $(LAYOUT_DIR)/2_place.def $(LAYOUT_DIR)/environment.txt FORCE
	$(call digest,$(CTS_INPUTS))

$(LAYOUT_DIR)/3_cts.def: $(LAYOUT_DIR)/3_cts.sha256
	$(call run_stage,3_cts)

# Global and detailed routing
$(LAYOUT_DIR)/4_route.sha256: $(LAYOUT_DIR)/3_cts.def $(LAYOUT_DIR)/environment.txt FORCE
	$(call digest,$(ROUTE_INPUTS))

$(LAYOUT_DIR)/4_route.def: $(LAYOUT_DIR)/4_route.sha256
	$(call run_stage,4_route)

# Hold the routed design's figures against the pending list
route-gate: $(LAYOUT_DIR)/4_route.def
	python3 flow/stage_gate.py $(LAYOUT_DIR)/reports/4_route_summary.txt

# Area and power recovery on the routed database: threshold swaps, smaller sizes and the hold cells that the
# extracted timing shows are not needed, with the touched nets routed again
$(LAYOUT_DIR)/4_recover.sha256: $(LAYOUT_DIR)/4_route.def $(LAYOUT_DIR)/environment.txt FORCE
	$(call digest,$(RECOVER_INPUTS))

$(LAYOUT_DIR)/4_recover.def: $(LAYOUT_DIR)/4_recover.sha256
	$(call run_stage,4_recover)

recover-gate: $(LAYOUT_DIR)/4_recover.def
	python3 flow/stage_gate.py $(LAYOUT_DIR)/reports/4_recover_summary.txt

# Fill, extraction, reports and views
$(LAYOUT_DIR)/5_final.sha256: $(LAYOUT_DIR)/4_recover.def $(LAYOUT_DIR)/environment.txt FORCE
	$(call digest,$(FINAL_INPUTS))

$(LAYOUT_DIR)/5_final.def: $(LAYOUT_DIR)/5_final.sha256
	$(call run_stage,5_final)

final-gate: $(LAYOUT_DIR)/5_final.def
	python3 flow/stage_gate.py $(LAYOUT_DIR)/reports/5_final_summary.txt

# GDS from the final DEF and the kit's cell layouts; the banks have none and stay empty cells
$(LAYOUT_DIR)/$(TOP).gds: $(LAYOUT_DIR)/5_final.def flow/gds.py
	$(PICTURE_PYTHON) flow/gds.py --def $(LAYOUT_DIR)/5_final.def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
		--lef $(LAYOUT_LEFS) --cell-gds $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
		--black-box fakeram_256x64 --gds $@ > $(LAYOUT_DIR)/logs/gds.log 2>&1 || { tail -n 20 $(LAYOUT_DIR)/logs/gds.log; exit 1; }

# Hand-off views: GDS, abstract, a timing model at each corner, netlist, parasitics and constraints. Each
# corner's model is written in a session of its own, from constraints without the inputs' driving cell, which
# would otherwise be counted into every arc.
VIEWS_DIR := $(LAYOUT_DIR)/views
VIEW_CORNERS := SS TT FF
VIEW_FILES := $(addprefix $(VIEWS_DIR)/$(TOP),.gds .lef .v .spef .sdc $(foreach corner,$(VIEW_CORNERS),_$(corner).lib))
VIEW_ENV = PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_FLOW=$(CURDIR)/flow LAYOUT_RESULTS=$(abspath $(LAYOUT_DIR)) \
	LAYOUT_THREADS=$(LAYOUT_THREADS) VIEWS_DIR=$(abspath $(VIEWS_DIR)) VIEW_TOP=$(TOP) VIEW_SDC=$(abspath $(FUNC_SDC))

.PHONY: views
views: $(VIEW_FILES)

$(VIEWS_DIR)/sdc/func.sdc: $(FUNC_SDC) constraints/common.sdc
	@mkdir -p $(@D)
	grep -v "set_driving_cell" constraints/common.sdc > $(@D)/common.sdc
	cp $(FUNC_SDC) $@

# Run the view script at one corner: $(1) corner
define view_run
	@echo "views at $(1)"
	$(VIEW_ENV) VIEW_CORNER=$(1) $(PNR) -exit flow/views.tcl > $(VIEWS_DIR)/views_$(1).log 2>&1 \
		|| { tail -n 30 $(VIEWS_DIR)/views_$(1).log; exit 1; }
endef

VIEW_INPUTS := $(LAYOUT_DIR)/5_final.def $(VIEWS_DIR)/sdc/func.sdc flow/views.tcl flow/settings/floorplan.tcl

$(VIEWS_DIR)/$(TOP)_SS.lib $(VIEWS_DIR)/$(TOP).lef $(VIEWS_DIR)/$(TOP).v $(VIEWS_DIR)/$(TOP).sdc &: $(VIEW_INPUTS)
	$(call view_run,SS)

$(VIEWS_DIR)/$(TOP)_TT.lib: $(VIEW_INPUTS)
	$(call view_run,TT)

$(VIEWS_DIR)/$(TOP)_FF.lib: $(VIEW_INPUTS)
	$(call view_run,FF)

$(VIEWS_DIR)/$(TOP).gds: $(LAYOUT_DIR)/$(TOP).gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/$(TOP).spef: $(LAYOUT_DIR)/5_final.def
	@mkdir -p $(@D)
	cp $(LAYOUT_DIR)/5_final.spef $@

# Pictures of the floorplan and of the latest placement
layout-picture: $(LAYOUT_DIR)/1_floorplan.def
	$(PICTURE_PYTHON) scripts/layout_picture.py --def $(LAYOUT_DIR)/1_floorplan.def --lef $(LAYOUT_LEFS) \
		--style floorplan --width 900 --png doc/images/floorplan.png

# Picture of the routed block for the README, with the spare cells marked, kept under 300 kB
routed-picture: $(LAYOUT_DIR)/5_final.def
	$(PICTURE_PYTHON) scripts/layout_picture.py --def $(LAYOUT_DIR)/5_final.def --lef $(LAYOUT_LEFS) \
		--style routed --width 900 --oversampling 3 --mark-spares --png doc/images/$(TOP).png
	@size=$$(stat -c %s doc/images/$(TOP).png); echo "doc/images/$(TOP).png: $$size bytes"; [ $$size -lt 300000 ]

# Show that the floorplan check fails on a bank turned away from its channel
check-floorplan-case:
	@mkdir -p $(LAYOUT_DIR)
	@if python3 scripts/check_floorplan.py --def tests/cases/floorplan_turned_bank.def --no-scan \
		> $(LAYOUT_DIR)/check_floorplan_case.log; then \
		echo "check_floorplan passed a turned bank"; exit 1; fi
	@grep "FAILED  every bank's pin edge faces" $(LAYOUT_DIR)/check_floorplan_case.log

# Show that the stage gate fails on faults planted in the routed design and on a summary without a figure, and
# that each fault passes under its own pending row
GATE_CASE_DIR := $(BUILD)/checks/gate_case
GATE_CASE_FIGURES := router_violations wiring_faults macro_placement_faults unconnected_supply_pins \
	unmatched_constraint_warnings unconstrained_endpoints

check-gate-case: $(LAYOUT_DIR)/4_route.def
	@rm -rf $(GATE_CASE_DIR) && mkdir -p $(GATE_CASE_DIR)
	@echo "gate case: faults planted in $(LAYOUT_DIR)/4_route.odb"
	@$(LAYOUT_ENV) LAYOUT_SDC=$(abspath tests/cases/gate_constraints.sdc) GATE_CASE_DIR=$(abspath $(GATE_CASE_DIR)) \
		$(PNR) -exit tests/cases/gate_faults.tcl > $(GATE_CASE_DIR)/gate_faults.log 2>&1 \
		|| { tail -n 30 $(GATE_CASE_DIR)/gate_faults.log; exit 1; }
	@grep "^planted" $(GATE_CASE_DIR)/gate_faults.log
	@touch $(GATE_CASE_DIR)/no_pending
	@if python3 flow/stage_gate.py $(GATE_CASE_DIR)/gate_case_summary.txt --pending $(GATE_CASE_DIR)/no_pending \
		> $(GATE_CASE_DIR)/gate.log; then cat $(GATE_CASE_DIR)/gate.log; echo "the gate passed the planted faults"; exit 1; fi
	@cat $(GATE_CASE_DIR)/gate.log
	@for figure in $(GATE_CASE_FIGURES); do \
		grep -q "^FAILED  $$figure [1-9]" $(GATE_CASE_DIR)/gate.log || { echo "the gate did not fail on $$figure"; exit 1; }; \
	done
	@grep -q "^FAILED  unconnected_supply_pins 1 " $(GATE_CASE_DIR)/gate.log \
		|| { echo "the supply figure is not the one planted pin"; exit 1; }
	@echo "gate case: a summary without unconstrained_endpoints"
	@grep -v "^unconstrained_endpoints " $(GATE_CASE_DIR)/gate_case_summary.txt > $(GATE_CASE_DIR)/missing_summary.txt
	@if python3 flow/stage_gate.py $(GATE_CASE_DIR)/missing_summary.txt --pending $(GATE_CASE_DIR)/no_pending \
		> $(GATE_CASE_DIR)/missing.log; then echo "the gate passed a summary without a figure"; exit 1; fi
	@grep "FAILED  unconstrained_endpoints is missing" $(GATE_CASE_DIR)/missing.log
	@echo "gate case: the same faults, each under its pending row"
	@printf '$(TOP):%s the case\n' slack routing macros grid sdc constrained > $(GATE_CASE_DIR)/case_pending
	@python3 flow/stage_gate.py $(GATE_CASE_DIR)/gate_case_summary.txt --pending $(GATE_CASE_DIR)/case_pending \
		> $(GATE_CASE_DIR)/pending.log || { cat $(GATE_CASE_DIR)/pending.log; echo "the gate failed on listed faults"; exit 1; }
	@for figure in $(GATE_CASE_FIGURES); do \
		grep -q "^pending $$figure " $(GATE_CASE_DIR)/pending.log || { echo "$$figure was not taken as listed"; exit 1; }; \
	done
	@echo "gate case passed: the gate fails on every planted fault"

# Hand-over to the top Makefile
# The recovery stage routes the block last and mends what the routing stage's own timing left, so CI holds its
# summary to the gate
FLOW_CI_TARGETS := recover-gate
FLOW_PLACED_DEF := $(LAYOUT_DIR)/2_place.def
FLOW_SIGNOFF_TARGETS := $(LAYOUT_DIR)/5_final.def $(LAYOUT_DIR)/$(TOP).gds
# Spare cells: area share, flop reach, keep-outs and tie connections on the placed and final layouts
SPARE_DIR := $(BUILD)/checks/spares
SPARE_STAGES := 2_place 5_final

.PHONY: check-spares check-spare-case

check-spares: $(foreach stage,$(SPARE_STAGES),$(LAYOUT_DIR)/$(stage).def)
	@mkdir -p $(SPARE_DIR)
	@failed=0; \
	for stage in $(SPARE_STAGES); do \
		echo "spare report of $$stage"; \
		python3 scripts/spare_report.py $(LAYOUT_DIR)/$$stage.def --lef $(LAYOUT_LEFS) > $(SPARE_DIR)/$$stage.log; \
		status=$$?; \
		grep "^spare_report: \(ok\|MISSED\|ERROR\|PASS\|FAIL\)" $(SPARE_DIR)/$$stage.log || tail -n 5 $(SPARE_DIR)/$$stage.log; \
		[ $$status = 0 ] || failed=1; \
	done; \
	[ $$failed = 0 ]

# Show that the spare report fails on the placed layout with the cluster taken out that alone reaches the most flops
SPARE_CASE_DIR := $(BUILD)/checks/spare_case

check-spare-case: $(LAYOUT_DIR)/2_place.def
	@rm -rf $(SPARE_CASE_DIR) && mkdir -p $(SPARE_CASE_DIR)
	python3 tests/cases/remove_spare_cluster.py --def $(LAYOUT_DIR)/2_place.def --lef $(LAYOUT_LEFS) \
		--out $(SPARE_CASE_DIR)/2_place_without_cluster.def
	@echo "spare report of $(SPARE_CASE_DIR)/2_place_without_cluster.def, which must fail"
	@python3 scripts/spare_report.py $(SPARE_CASE_DIR)/2_place_without_cluster.def --lef $(LAYOUT_LEFS) \
		> $(SPARE_CASE_DIR)/report.log; status=$$?; \
	if [ $$status != 1 ]; then \
		tail -n 5 $(SPARE_CASE_DIR)/report.log; echo "the spare report exited $$status without a cluster, not 1"; exit 1; fi
	@grep "^spare_report: MISSED  flop distance" $(SPARE_CASE_DIR)/report.log
	@tail -n 1 $(SPARE_CASE_DIR)/report.log

# Picture of the spare clusters over the final layout, each with the reach that the flops must be within
.PHONY: spare-picture
spare-picture: $(LAYOUT_DIR)/5_final.def
	$(PICTURE_PYTHON) scripts/layout_picture.py --def $(LAYOUT_DIR)/5_final.def --lef $(LAYOUT_LEFS) \
		--style spares --width 900 --png doc/images/spare_cells.png
	@size=$$(stat -c %s doc/images/spare_cells.png); echo "doc/images/spare_cells.png: $$size bytes"; [ $$size -lt 300000 ]

