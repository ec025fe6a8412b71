# Floorplan

source $::env(LAYOUT_FLOW)/load.tcl
read_verilog $::env(LAYOUT_NETLIST)
link_design alaotra_cf
read_sdc $::env(LAYOUT_SDC)
source $results/floorplan_geometry.tcl

# Make the L outline and its rows
initialize_floorplan -die_area $die_polygon -core_area $core_polygon -site $site
source $platform/openRoad/make_tracks.tcl

# Place each bank by the number in its instance name
set banks [list]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    lappend banks $inst
  }
}
if {[llength $banks] != $sram_count} {
  error "found [llength $banks] instances of $sram_master, expected $sram_count"
}
foreach inst $banks {
  set name [$inst getName]
  if {![regexp $bank_name_pattern $name -> bank] || ![dict exists $bank_places $bank]} {
    error "cannot read a bank number from $name"
  }
  lassign [dict get $bank_places $bank] x y orient
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  puts "bank $bank: $name at $x $y $orient"
}

# Swap the flops for scan flops before taps and grid
source $::env(LAYOUT_FLOW)/scan_swap.tcl

# Keep the notch empty on every layer
# The blockages start a spacing away from the notch edges, so that pins and wires on the edge
# keep their clearance to them.
set tech [ord::get_db_tech]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
lassign $notch_box nx1 ny1 nx2 ny2
odb::dbBlockage_create $block [expr {round($nx1 * $dbu)}] [expr {round($ny1 * $dbu)}] \
  [expr {round($nx2 * $dbu)}] [expr {round($ny2 * $dbu)}]
set notch_dbu [list [expr {round(($nx1 + $notch_clearance) * $dbu)}] \
                    [expr {round(($ny1 + $notch_clearance) * $dbu)}] \
                    [expr {round($nx2 * $dbu)}] [expr {round($ny2 * $dbu)}]]
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" || [$layer getType] eq "CUT"} {
    odb::dbObstruction_create $block $layer {*}$notch_dbu
  }
}

# Cut rows at the banks and place taps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_row_halo_x -halo_width_y $macro_row_halo_y

# Build the power grid and the pins
source $::env(LAYOUT_FLOW)/pdn.tcl
source $results/pins.tcl

set_routing_layers -signal ${min_signal_layer}-${max_signal_layer} \
  -clock ${min_clock_layer}-${max_signal_layer}

write_db $results/1_floorplan.odb
write_def $results/1_floorplan.def
