# Routing

source $::env(LAYOUT_FLOW)/load.tcl
source $::env(LAYOUT_FLOW)/settings/place.tcl
source $::env(LAYOUT_FLOW)/settings/cts.tcl
source $::env(LAYOUT_FLOW)/settings/route.tcl
read_db $results/3_cts.odb
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
source $::env(LAYOUT_FLOW)/flow_constraints.tcl
source $::env(LAYOUT_FLOW)/parasitics.tcl
set_dont_use $dont_use

# Route globally; an overflow stops the stage before detailed routing
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations $congestion_iterations \
  -congestion_report_file $results/reports/4_route_congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# Repair on the global routes
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin_route
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin_route -hold_missed_only
set_dont_use $hold_cells
detailed_placement

# Join the buffers that repair added to the grid
global_connect
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min

# Route in detail
detailed_route -output_drc $results/reports/4_route_drc.rpt -droute_end_iter $route_end_iterations \
  -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer -verbose 1

write_db $results/4_route.odb
write_def $results/4_route.def

# Time the routed wires and record what the gate holds against the pending list
extract_spef $results/4_route.def $results/4_route.spef
read_extracted $results/4_route.spef
report_worst_slack -max
report_worst_slack -min
source $::env(LAYOUT_FLOW)/stage_summary.tcl
write_stage_summary $results/reports/4_route_summary.txt $results/reports/4_route_drc.rpt
