# ECO layout stage on the release's routed database

ECO_REGISTERS := eco/changed_registers.txt

ECO_LAYOUT_ENV = PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_FLOW=$(CURDIR)/flow LAYOUT_RESULTS=$(abspath $(ECO_LAYOUT_DIR)) \
	LAYOUT_THREADS=$(LAYOUT_THREADS) LAYOUT_NETLIST=$(abspath $(ECO_SYNTH_NETLIST)) LAYOUT_SDC=$(abspath $(FUNC_SDC)) \
	ECO_BASE=$(abspath $(LAYOUT_DIR)) ECO_CONE=$(abspath $(ECO_LAYOUT_DIR)/cone.tcl)

# Run one ECO stage, keeping its log
define eco_stage
	@mkdir -p $(ECO_LAYOUT_DIR)/logs $(ECO_LAYOUT_DIR)/reports
	@echo "ECO layout stage $(1)"
	$(ECO_LAYOUT_ENV) $(PNR) -exit flow/$(1).tcl > $(ECO_LAYOUT_DIR)/logs/$(1).log 2>&1 \
		|| { tail -n 30 $(ECO_LAYOUT_DIR)/logs/$(1).log; exit 1; }
endef

.PHONY: eco eco-layout eco-gds eco-gate
eco: eco-gate eco-gds
eco-layout: $(ECO_LAYOUT_DIR)/5_final.def
eco-gds: $(ECO_LAYOUT_DIR)/$(TOP).gds

# Cones of the changed registers, from the patched netlist
$(ECO_LAYOUT_DIR)/cone.tcl: $(ECO_SYNTH_NETLIST) $(ECO_REGISTERS) flow/eco_cone.py
	@mkdir -p $(@D)
	python3 flow/eco_cone.py --netlist $(ECO_SYNTH_NETLIST) --lef $(LAYOUT_LEFS) --registers $(ECO_REGISTERS) --tcl $@

# Copy the cones into the routed database, sweep the old ones, place, mend hold and route the touched nets
$(ECO_LAYOUT_DIR)/eco.sha256: $(ECO_LAYOUT_DIR)/cone.tcl $(LAYOUT_DIR)/4_route.def $(LAYOUT_DIR)/environment.txt FORCE
	$(call digest,$(ECO_LAYOUT_DIR)/cone.tcl $(LAYOUT_DIR)/4_route.def $(LAYOUT_COMMON) flow/eco.tcl flow/eco.mk \
		flow/settings/eco.tcl flow/settings/place.tcl flow/settings/cts.tcl flow/settings/route.tcl flow/stage_summary.tcl)

$(ECO_LAYOUT_DIR)/4_route.def: $(ECO_LAYOUT_DIR)/eco.sha256
	cp $(LAYOUT_DIR)/floorplan_geometry.tcl $(LAYOUT_DIR)/floorplan.json $(ECO_LAYOUT_DIR)/
	$(call eco_stage,eco)
	@grep "^eco:" $(ECO_LAYOUT_DIR)/logs/eco.log

# Fill, extraction and reports, with the release's final stage
$(ECO_LAYOUT_DIR)/5_final.sha256: $(ECO_LAYOUT_DIR)/4_route.def FORCE
	$(call digest,$(ECO_LAYOUT_DIR)/4_route.def $(FINAL_INPUTS:$(LAYOUT_DIR)/4_route.def=))

$(ECO_LAYOUT_DIR)/5_final.def: $(ECO_LAYOUT_DIR)/5_final.sha256
	$(call eco_stage,5_final)

eco-gate: $(ECO_LAYOUT_DIR)/5_final.def
	python3 flow/stage_gate.py $(ECO_LAYOUT_DIR)/reports/5_final_summary.txt

$(ECO_LAYOUT_DIR)/$(TOP).gds: $(ECO_LAYOUT_DIR)/5_final.def flow/gds.py
	$(PICTURE_PYTHON) flow/gds.py --def $(ECO_LAYOUT_DIR)/5_final.def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
		--lef $(LAYOUT_LEFS) --cell-gds $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
		--black-box fakeram_256x64 --gds $@ > $(ECO_LAYOUT_DIR)/logs/gds.log 2>&1 \
		|| { tail -n 20 $(ECO_LAYOUT_DIR)/logs/gds.log; exit 1; }

# Hand-off views of the ECO's final layout, written as for the release, each corner's model in a session of its own
ECO_VIEWS_DIR := $(ECO_LAYOUT_DIR)/views
ECO_VIEW_FILES := $(addprefix $(ECO_VIEWS_DIR)/$(TOP),.gds .lef .v .spef .sdc $(foreach corner,$(VIEW_CORNERS),_$(corner).lib))
ECO_VIEW_ENV = PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_FLOW=$(CURDIR)/flow LAYOUT_RESULTS=$(abspath $(ECO_LAYOUT_DIR)) \
	LAYOUT_THREADS=$(LAYOUT_THREADS) VIEWS_DIR=$(abspath $(ECO_VIEWS_DIR)) VIEW_TOP=$(TOP) VIEW_SDC=$(abspath $(FUNC_SDC))

# Run the view script at one corner: $(1) corner
define eco_view_run
	@echo "ECO views at $(1)"
	$(ECO_VIEW_ENV) VIEW_CORNER=$(1) $(PNR) -exit flow/views.tcl > $(ECO_VIEWS_DIR)/views_$(1).log 2>&1 \
		|| { tail -n 30 $(ECO_VIEWS_DIR)/views_$(1).log; exit 1; }
endef

.PHONY: eco-views
eco-views: $(ECO_VIEW_FILES)

$(ECO_VIEWS_DIR)/sdc/func.sdc: $(FUNC_SDC) constraints/common.sdc
	@mkdir -p $(@D)
	grep -v "set_driving_cell" constraints/common.sdc > $(@D)/common.sdc
	cp $(FUNC_SDC) $@

ECO_VIEW_INPUTS := $(ECO_LAYOUT_DIR)/5_final.def $(ECO_VIEWS_DIR)/sdc/func.sdc flow/views.tcl flow/settings/floorplan.tcl

$(ECO_VIEWS_DIR)/$(TOP)_SS.lib $(ECO_VIEWS_DIR)/$(TOP).lef $(ECO_VIEWS_DIR)/$(TOP).v $(ECO_VIEWS_DIR)/$(TOP).sdc &: \
		$(ECO_VIEW_INPUTS)
	$(call eco_view_run,SS)

$(ECO_VIEWS_DIR)/$(TOP)_TT.lib: $(ECO_VIEW_INPUTS)
	$(call eco_view_run,TT)

$(ECO_VIEWS_DIR)/$(TOP)_FF.lib: $(ECO_VIEW_INPUTS)
	$(call eco_view_run,FF)

$(ECO_VIEWS_DIR)/$(TOP).gds: $(ECO_LAYOUT_DIR)/$(TOP).gds
	@mkdir -p $(@D)
	cp $< $@

$(ECO_VIEWS_DIR)/$(TOP).spef: $(ECO_LAYOUT_DIR)/5_final.def
	@mkdir -p $(@D)
	cp $(ECO_LAYOUT_DIR)/5_final.spef $@

# Picture of the ECO's routed block, with its added cells marked
.PHONY: eco-picture
eco-picture: $(ECO_LAYOUT_DIR)/5_final.def
	$(PICTURE_PYTHON) scripts/layout_picture.py --def $(ECO_LAYOUT_DIR)/5_final.def --lef $(LAYOUT_LEFS) \
		--style routed --width 900 --oversampling 3 --mark-prefix eco_ --png doc/images/$(TOP)_eco.png
	@size=$$(stat -c %s doc/images/$(TOP)_eco.png); echo "doc/images/$(TOP)_eco.png: $$size bytes"; [ $$size -lt 300000 ]
