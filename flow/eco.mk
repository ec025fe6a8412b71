# Metal-only ECO stage on the release's final layout

ECO_REGISTERS := eco/changed_registers.txt
ECO_LIBERTY := $(foreach vt,RVT LVT SLVT,$(foreach group,AO:211120 OA:211120 SIMPLE:211120 INVBUF:220122,\
	$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(word 1,$(subst :, ,$(group)))_$(vt)_SS_nldm_$(word 2,$(subst :, ,$(group))).lib.gz) \
	$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
ECO_SPARE_LIBERTY := $(foreach group,AO:211120 OA:211120 SIMPLE:211120 INVBUF:220122,\
	$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(word 1,$(subst :, ,$(group)))_RVT_SS_nldm_$(word 2,$(subst :, ,$(group))).lib.gz)

# Logic types of the spare mix (flow/settings/place.tcl); the flops are SDFHx1
ECO_SPARE_TYPES := INVx2_ASAP7_75t_R BUFx2_ASAP7_75t_R AND2x2_ASAP7_75t_R AND3x1_ASAP7_75t_R OR2x2_ASAP7_75t_R \
	OR3x1_ASAP7_75t_R OA211x2_ASAP7_75t_R AO331x1_ASAP7_75t_R

# Release nets that the new logic must not load, although they carry the functions it needs. The sync decode
# (u_decoder.u_error_count._031_ and _032_, and the enable buffers net11950, net12591, net22520, net12425 and
# net13404, 22 to 24 loads each) has 21 ps of setup slack at SS, and one tap of 55 um cost it 43 ps; net4410 and
# net4411, next to status_data[3], serve instead. decide_valid's buffer net7917 has 46 ps, and a 39 um tap cost
# own_data[90] 50; u_engine._05597_ (104 ps) serves instead.
ECO_AVOID := u_decoder.u_error_count._031_ u_decoder.u_error_count._032_ net11950 net12591 net22520 net12425 net13404 \
	net7917

# Cone input whose only release net has little slack: decide_valid & ~duplicate (u_engine._21380_, 17 ps at SS), so
# its flop takes the nearest spare
ECO_TIGHT := cut_3

ECO_LAYOUT_ENV = PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_FLOW=$(CURDIR)/flow LAYOUT_RESULTS=$(abspath $(ECO_LAYOUT_DIR)) \
	LAYOUT_THREADS=$(LAYOUT_THREADS) LAYOUT_SDC=$(abspath $(FUNC_SDC)) ECO_BASE=$(abspath $(LAYOUT_DIR)) \
	ECO_BIND=$(abspath $(ECO_LAYOUT_DIR))/bind.tcl

# Run one ECO step in the router, keeping its log
define eco_stage
	@mkdir -p $(ECO_LAYOUT_DIR)/logs $(ECO_LAYOUT_DIR)/reports
	@echo "ECO layout step $(1)"
	$(ECO_LAYOUT_ENV) $(PNR) -exit flow/$(1).tcl > $(ECO_LAYOUT_DIR)/logs/$(1).log 2>&1 \
		|| { tail -n 30 $(ECO_LAYOUT_DIR)/logs/$(1).log; exit 1; }
endef

.PHONY: eco eco-layout eco-gds eco-gate eco-cone
eco: eco-gate eco-gds
eco-layout: $(ECO_LAYOUT_DIR)/5_final.def
eco-gds: $(ECO_LAYOUT_DIR)/$(TOP).gds
eco-cone: $(ECO_LAYOUT_DIR)/bind.tcl

# Cut the changed registers' cones where they meet the release netlist, map them onto the spare types and bind each
# gate and register to a spare
$(ECO_LAYOUT_DIR)/cone.sha256: $(ECO_SYNTH_NETLIST) $(LAYOUT_DIR)/5_final.def FORCE
	$(call digest,$(ECO_SYNTH_NETLIST) $(LAYOUT_DIR)/5_final.v $(LAYOUT_DIR)/5_final.def $(ECO_REGISTERS) flow/eco.mk \
		flow/eco_cut.py flow/eco_map.py flow/eco_bind.py)

$(ECO_LAYOUT_DIR)/bind.tcl: $(ECO_LAYOUT_DIR)/cone.sha256
	python3 flow/eco_cut.py --base $(LAYOUT_DIR)/5_final.v --patched $(ECO_SYNTH_NETLIST) --registers $(ECO_REGISTERS) \
		--liberty $(ECO_LIBERTY) --constant scan_en=0 --avoid $(ECO_AVOID) \
		--cone $(ECO_LAYOUT_DIR)/cone.v --json $(ECO_LAYOUT_DIR)/cut.json
	python3 flow/eco_map.py --cone $(ECO_LAYOUT_DIR)/cone.v --liberty $(ECO_SPARE_LIBERTY) --types $(ECO_SPARE_TYPES) \
		--out $(ECO_LAYOUT_DIR)/cone_mapped.v
	python3 flow/eco_bind.py --def $(LAYOUT_DIR)/5_final.def --netlist $(LAYOUT_DIR)/5_final.v --liberty $(ECO_LIBERTY) \
		--cut $(ECO_LAYOUT_DIR)/cut.json --cone $(ECO_LAYOUT_DIR)/cone_mapped.v --tight $(ECO_TIGHT) \
		--tcl $@ --table $(ECO_LAYOUT_DIR)/bind.tsv

# Reconnect the spares on the release database, route the changed nets with every other wire held, and splice
# their wires into the edited layout
$(ECO_LAYOUT_DIR)/eco.sha256: $(ECO_LAYOUT_DIR)/bind.tcl $(LAYOUT_DIR)/5_final.def FORCE
	$(call digest,$(ECO_LAYOUT_DIR)/bind.tcl $(LAYOUT_DIR)/5_final.def $(LAYOUT_COMMON) flow/eco.tcl flow/eco_route.tcl \
		flow/eco_splice.py flow/settings/route.tcl)

$(ECO_LAYOUT_DIR)/4_eco.def: $(ECO_LAYOUT_DIR)/eco.sha256
	cp $(LAYOUT_DIR)/floorplan_geometry.tcl $(LAYOUT_DIR)/floorplan.json $(ECO_LAYOUT_DIR)/
	$(call eco_stage,eco)
	@grep "^eco:" $(ECO_LAYOUT_DIR)/logs/eco.log | tail -n 1
	$(call eco_stage,eco_route)
	@grep "eco_route:" $(ECO_LAYOUT_DIR)/logs/eco_route.log
	python3 flow/eco_splice.py --edited $(ECO_LAYOUT_DIR)/eco_edit.def --routed $(ECO_LAYOUT_DIR)/eco_routed_scratch.def \
		--changed $(ECO_LAYOUT_DIR)/eco_changed_nets.txt --out $@

# Extraction and reports of the ECO's layout
$(ECO_LAYOUT_DIR)/5_final.sha256: $(ECO_LAYOUT_DIR)/4_eco.def FORCE
	$(call digest,$(ECO_LAYOUT_DIR)/4_eco.def $(LAYOUT_COMMON) flow/eco_final.tcl flow/clock_report.tcl \
		flow/stage_summary.tcl flow/flow_constraints.tcl)

$(ECO_LAYOUT_DIR)/5_final.def: $(ECO_LAYOUT_DIR)/5_final.sha256
	$(call eco_stage,eco_final)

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

# Picture of the ECO's routed block, with the spare cells marked and the used ones larger
.PHONY: eco-picture
eco-picture: $(ECO_LAYOUT_DIR)/5_final.def
	$(PICTURE_PYTHON) scripts/layout_picture.py --def $(ECO_LAYOUT_DIR)/5_final.def --lef $(LAYOUT_LEFS) \
		--style routed --width 900 --oversampling 3 --mark-spares --mark-used $(ECO_LAYOUT_DIR)/bind.tsv \
		--png doc/images/$(TOP)_eco.png
	@size=$$(stat -c %s doc/images/$(TOP)_eco.png); echo "doc/images/$(TOP)_eco.png: $$size bytes"; [ $$size -lt 300000 ]
