# Flow-only constraints

# The flow leaves scan_en free so that shift paths get hold repair, but every sign-off mode holds it
# constant, so its own paths are not repaired here.
set_false_path -from [get_ports scan_en]

# Repair hold from the inputs against a minimum input delay 10 ps under the budget's. Sign-off picks the register
# that the port budgets count from at each corner alone, and at FF it picked one clocked 6.5 ps earlier than
# the one that this session, with both corners loaded, takes, so it read 29 input ends up to 6.1 ps short of hold
# where the flow had them at +3 ps or more.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set flow_inputs [all_inputs -no_clocks]
  set_input_delay {*}[at_mean_arrival clk] -min -10 [lsearch -all -inline -not -exact $flow_inputs [get_ports scan_en]]
}
