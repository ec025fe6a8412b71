# Stage gate case

source $::env(LAYOUT_FLOW)/load.tcl
source $::env(LAYOUT_FLOW)/settings/route.tcl
read_db $results/4_route.odb
read_sdc $::env(LAYOUT_SDC)
source $::env(LAYOUT_FLOW)/flow_constraints.tcl
source $::env(LAYOUT_FLOW)/parasitics.tcl
set case_dir $::env(GATE_CASE_DIR)
set block [ord::get_db_block]

# Move the first bank onto the second. The move is a whole number of 576 nm steps, a common multiple of the
# signal layers' pitches, so that the bank's pins stay on tracks and the router can still check the result.
set banks [list]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend banks $inst
  }
}
set moved [lindex $banks 0]
set step [expr {round(0.576 * [$block getDbUnitsPerMicron])}]
lassign [$moved getLocation] x y
lassign [[lindex $banks 1] getLocation] target_x target_y
$moved setPlacementStatus PLACED
$moved setLocation [expr {$x + round(($target_x - $x) / double($step)) * $step}] \
  [expr {$y + round(($target_y - $y) / double($step)) * $step}]
puts "planted: [$moved getName] moved onto [[lindex $banks 1] getName]"

# Remove the wires of a register's output net
set register [lindex [get_cells -filter "ref_name =~ SDFH*"] 0]
set net [$block findNet [get_full_name [get_nets -of_objects [get_pins -of_objects $register -filter "direction == output"]]]]
odb::dbWire_destroy [$net getWire]
puts "planted: net [$net getName] left unrouted"

# Take one flop's ground pin off its rail. The buffers that repair adds in the route stage are joined to the
# rails first, as the final stage joins them, so that this pin is the only supply fault.
global_connect
set cell [$block findInst [get_full_name $register]]
foreach iterm [$cell getITerms] {
  if {[[$iterm getMTerm] getSigType] eq "GROUND"} {
    $iterm disconnect
    puts "planted: [$cell getName]/[[$iterm getMTerm] getName] off its rail"
  }
}

# Count the router's violations and write the summary as a stage does
detailed_route -check_only -output_drc $case_dir/gate_case_drc.rpt
source $::env(LAYOUT_FLOW)/stage_summary.tcl
write_stage_summary $case_dir/gate_case_summary.txt $case_dir/gate_case_drc.rpt
