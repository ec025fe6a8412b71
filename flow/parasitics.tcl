# Wire parasitics

source $::env(PLATFORM_DIR)/setRC.tcl

# Estimate clock wires on M5, where the tree is routed, not with the platform's average
set_wire_rc -clock -layer M5
set_routing_layers -signal ${min_signal_layer}-${max_signal_layer} \
  -clock ${min_clock_layer}-${max_signal_layer}
