# Flow-only constraints

# The flow leaves scan_en free so that shift paths get hold repair. Sign-off times scan_en only in the shift mode,
# at 200 MHz with a 1 ns input budget, so the flow gives its paths two functional cycles for setup, which still
# asks for a buffer tree of about 1 ns, and times hold from it at the same edge as every other path.
set_multicycle_path -setup 2 -from [get_ports scan_en]
set_multicycle_path -hold 1 -from [get_ports scan_en]

# Repair slew to 300 ps, 20 ps under the cells' own limit, because sign-off's extraction read two coefficient
# register inputs at the limit where the flow had them under it
set_max_transition 300 [current_design]

# Repair hold from the inputs against a minimum input delay 10 ps under the budget's. Sign-off picks the register
# that the port budgets count from at each corner alone, and at FF it picked one clocked 6.5 ps earlier than
# the one that this session, with both corners loaded, takes, so it read 29 input ends up to 6.1 ps short of hold
# where the flow had them at +3 ps or more.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set flow_inputs [all_inputs -no_clocks]
  set_input_delay {*}[at_mean_arrival clk] -min -10 $flow_inputs
}
