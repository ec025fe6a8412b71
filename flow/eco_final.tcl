# Metal-only ECO: extraction and reports

source $::env(LAYOUT_FLOW)/load.tcl
source $::env(LAYOUT_FLOW)/settings/route.tcl
read_def $results/4_eco.def
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
source $::env(LAYOUT_FLOW)/flow_constraints.tcl
source $::env(LAYOUT_FLOW)/parasitics.tcl

# The fill stays as released, so only the placement is checked
check_placement -verbose

# Extract and time both corners
write_def $results/5_final.def
extract_spef $results/5_final.def $results/5_final.spef
read_extracted $results/5_final.spef
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_clock_skew
report_clock_latency
report_checks -path_delay max -group_path_count 50 -format end > $results/reports/5_final_setup_ends.rpt
report_checks -path_delay min -group_path_count 50 -format end > $results/reports/5_final_hold_ends.rpt
report_design_area
source $::env(LAYOUT_FLOW)/clock_report.tcl
clock_report $results/reports/5_final_clock_arrivals.txt

# Paths through the changed nets
set changed_file [open $results/eco_changed_nets.txt]
set changed_pins {}
foreach name [split [string trim [read $changed_file]] "\n"] {
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet $name]] {
    if {[get_property $pin direction] eq "input"} {
      lappend changed_pins $pin
    }
  }
}
close $changed_file
report_checks -path_delay max -through $changed_pins -group_path_count 20 -format end > $results/reports/eco_changed_setup.rpt
report_checks -path_delay min -through $changed_pins -group_path_count 20 -format end > $results/reports/eco_changed_hold.rpt
report_checks -path_delay max -through $changed_pins -fields {cap slew} > $results/reports/eco_changed_setup_path.rpt

write_db $results/5_final.odb
write_verilog $results/5_final.v

# Count the router's violations without routing, then record what the gate holds
file delete $results/reports/5_final_drc.rpt
detailed_route -check_only -output_drc $results/reports/5_final_drc.rpt
source $::env(LAYOUT_FLOW)/stage_summary.tcl
write_stage_summary $results/reports/5_final_summary.txt $results/reports/5_final_drc.rpt
