# ECO: synthesis and equivalence of the patched copy

ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_SYNTH_NETLIST := $(ECO_SYNTH_DIR)/$(TOP).v

# Synthesis of the patched RTL with the release's script and constraints
$(ECO_SYNTH_DIR)/inputs.sha256: $(ECO_SOURCE)/design.json FORCE
	$(call digest,$(ECO_SOURCE)/design.json $(ECO_RTL_FILES) $(SDC_FILES) $(SYNTH_SCRIPT) tools/eco.mk)

$(ECO_SYNTH_NETLIST): $(ECO_SYNTH_DIR)/inputs.sha256
	@echo "synthesis of the patched $(TOP) into $(ECO_SYNTH_DIR)"
	$(SYNTH) $(SYNTH_SCRIPT) $(ECO_SYNTH_DIR) $(FUNC_SDC) $(TOOL_THREADS) $(ECO_RTL_FILES) > $(ECO_SYNTH_DIR)/synth.log 2>&1 \
		|| { tail -n 30 $(ECO_SYNTH_DIR)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(ECO_SYNTH_DIR)/synth.log
	@grep "total" $(ECO_SYNTH_DIR)/cells_by_unit.txt

# ECO's final netlist against the patched RTL, in functional mode as for the release. The rule's own variables are
# private, so that the release's synthesis and layout, which it may rebuild on the way, keep theirs.
.PHONY: eco-equiv
eco-equiv: $(EQUIV_DIR)/eco.pass

$(EQUIV_DIR)/eco.pass: private RTL_FILES = $(ECO_RTL_FILES)
$(EQUIV_DIR)/eco.pass: private SYNTH_DIR = $(ECO_SYNTH_DIR)
# The spare flops that hold the new registers keep their spare names in the layout. The check's copy of the netlist
# takes the registers' names from the patched synthesis, so that its hints pair them; a first run without the
# renaming had no answer after 20 minutes.
$(EQUIV_DIR)/eco.pass: $(ECO_LAYOUT_DIR)/5_final.def $(ECO_SYNTH_NETLIST) tools/tools.mk tools/eco.mk tools/equiv_remove_ports.py \
		tools/equiv_rename_registers.py
	@rm -f $@
	$(call equiv_reference,eco,--remove-port scan_out)
	python3 tools/equiv_remove_ports.py $(ECO_LAYOUT_DIR)/5_final.v $(EQUIV_DIR)/eco/without_scan.v scan_out
	python3 tools/equiv_rename_registers.py $(EQUIV_DIR)/eco/without_scan.v $(EQUIV_DIR)/eco/netlist.v \
		--bind $(ECO_LAYOUT_DIR)/bind.tsv --synth $(ECO_SYNTH_NETLIST)
	$(call equiv_run,eco,echo "constants: {scan_en: 0}";,0)

# Show that the ECO's check finds a fault: its final netlist with bitmap_valid inverted must come out not equivalent
# to the patched RTL
.PHONY: eco-equiv-case
eco-equiv-case: $(EQUIV_DIR)/eco_case.pass

$(EQUIV_DIR)/eco_case.pass: private RTL_FILES = $(ECO_RTL_FILES)
$(EQUIV_DIR)/eco_case.pass: private SYNTH_DIR = $(ECO_SYNTH_DIR)
$(EQUIV_DIR)/eco_case.pass: $(ECO_LAYOUT_DIR)/5_final.def $(ECO_SYNTH_NETLIST) tools/tools.mk tools/eco.mk \
		tools/equiv_remove_ports.py tools/equiv_rename_registers.py tools/equiv_flip_output.py
	@rm -f $@
	$(call equiv_reference,eco_case,--remove-port scan_out)
	python3 tools/equiv_remove_ports.py $(ECO_LAYOUT_DIR)/5_final.v $(EQUIV_DIR)/eco_case/without_scan.v scan_out
	python3 tools/equiv_rename_registers.py $(EQUIV_DIR)/eco_case/without_scan.v $(EQUIV_DIR)/eco_case/renamed.v \
		--bind $(ECO_LAYOUT_DIR)/bind.tsv --synth $(ECO_SYNTH_NETLIST)
	python3 tools/equiv_flip_output.py $(EQUIV_DIR)/eco_case/renamed.v $(EQUIV_DIR)/eco_case/netlist.v bitmap_valid
	$(call equiv_run,eco_case,echo "constants: {scan_en: 0}";,1)
