# Placement

source $::env(LAYOUT_FLOW)/load.tcl
source $::env(LAYOUT_FLOW)/settings/place.tcl
read_db $results/1_floorplan.odb
read_sdc $::env(LAYOUT_SDC)
source $::env(LAYOUT_FLOW)/flow_constraints.tcl
source $::env(LAYOUT_FLOW)/parasitics.tcl
set_dont_use $dont_use

# Spread the cells by wire length alone
global_placement -skip_io -density $place_density \
  -pad_left $cell_pad_sites -pad_right $cell_pad_sites

# Put a buffer on every port
buffer_ports -buffer_cell $port_buffer

# Place again for timing and routes
global_placement -timing_driven -routability_driven -skip_initial_place \
  -density $place_density -pad_left $cell_pad_sites -pad_right $cell_pad_sites

estimate_parasitics -placement

# Repair slew, load and long wires, then setup
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
detailed_placement

# Stitch the scan chains by location, once the flops have their places, and buffer the new nets
source $::env(LAYOUT_FLOW)/scan_stitch.tcl
estimate_parasitics -placement
repair_design
detailed_placement
optimize_mirroring
check_placement -verbose

# Report placed timing at the slow corner
estimate_parasitics -placement
report_worst_slack -max
report_tns -max
report_checks -path_delay max -corner slow -group_path_count 20 -format end \
  > $results/reports/2_place_setup_ends.rpt
report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 1 \
  > $results/reports/2_place_setup_worst.rpt
report_checks -path_delay max -corner slow -group_path_count 5000 -endpoint_path_count 1 -format json \
  > $results/reports/2_place_paths.json
report_design_area

write_db $results/2_place.odb
write_def $results/2_place.def
