# Wire parasitics

source $::env(PLATFORM_DIR)/setRC.tcl

# Estimate clock wires on M5, where the tree is routed, not with the platform's average
set_wire_rc -clock -layer M5
set_routing_layers -signal ${min_signal_layer}-${max_signal_layer} \
  -clock ${min_clock_layer}-${max_signal_layer}

# Extract a written DEF as sign-off does, with OpenROAD's extraction on the same rules and via resistances. The
# router's own extraction read 8% more wire capacitance than sign-off's on the release 1.2 layout, and hold at FF
# up to 3 ps better.
proc extract_spef {def spef} {
  set log $::env(LAYOUT_RESULTS)/logs/[file rootname [file tail $spef]]_extract.log
  set ::env(EXTRACT_DEF) $def
  set ::env(EXTRACT_SPEF) $spef
  file delete $spef
  if {[catch {exec openroad -no_splash -no_init -threads $::env(LAYOUT_THREADS) -exit \
        $::env(LAYOUT_FLOW)/extract.tcl > $log 2>@1}] || ![file exists $spef]} {
    error "extraction of [file tail $def] failed, see $log"
  }
  puts "extracted [file tail $def] into [file tail $spef]"
}

# Annotate both corners with an extracted SPEF, then read the constraints again. The port budgets count from the
# register nearest the mean clock arrival, and the register that the stage picked on its starting wires was clocked
# 7.3 ps earlier at SS than the one that sign-off picks on the extracted tree, so the flow read input paths' setup that
# much better.
proc read_extracted {spef} {
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  uplevel #0 [list read_sdc $::env(LAYOUT_SDC)]
  set_propagated_clock [all_clocks]
  uplevel #0 [list source $::env(LAYOUT_FLOW)/flow_constraints.tcl]
}
