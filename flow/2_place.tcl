# Placement

source $::env(LAYOUT_FLOW)/load.tcl
source $::env(LAYOUT_FLOW)/settings/place.tcl
read_db $results/1_floorplan.odb
read_sdc $::env(LAYOUT_SDC)
source $::env(LAYOUT_FLOW)/flow_constraints.tcl
source $::env(LAYOUT_FLOW)/parasitics.tcl
set_dont_use $dont_use

# Cap the density of the east arm's channels and spine for global placement. Over its banks only M6 runs
# east and west, so logic that spills there from the corner quadrant overflows the arm's inner end.
source $results/floorplan_geometry.tcl
lassign $region_box(east) east_x1 east_y1 east_x2 east_y2
set east_caps [list]
foreach box [concat $channel_boxes $spine_boxes] {
  lassign $box x1 y1 x2 y2
  if {$x1 >= $east_x1 - 0.01} {
    lappend east_caps [create_blockage -region $box -max_density $east_arm_density]
  }
}

# Fix the arm read registers at the inner end of each spine
source $::env(LAYOUT_FLOW)/read_registers.tcl

# Spread the cells by wire length alone
global_placement -skip_io -density $place_density \
  -pad_left $cell_pad_sites -pad_right $cell_pad_sites

# Put a buffer on every port, and keep each one through the repairs that follow, which may otherwise take a port
# buffer out for setup and leave the port meeting logic
buffer_ports -buffer_cell $port_buffer
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net isSpecial]} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      [$iterm getInst] setDoNotTouch 1
    }
  }
}

# Add the spare cell clusters where the first placement put the flops
source $::env(LAYOUT_FLOW)/spares.tcl

# Place again for timing and routes
global_placement -timing_driven -routability_driven -skip_initial_place \
  -density $place_density -pad_left $cell_pad_sites -pad_right $cell_pad_sites

# Lift the caps, which cover taps that the legalizer would count against them
foreach cap $east_caps {
  odb::dbBlockage_destroy $cap
}
estimate_parasitics -placement

# Repair slew, load and long wires, then setup
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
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
