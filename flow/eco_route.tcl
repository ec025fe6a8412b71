# Metal-only ECO: routing of the changed nets alone

# The router moves the wires of nets around the ones that it routes, whatever their wire type, so this scratch
# session turns every other routed net into special wiring with the same shapes. The router then treats them as
# fixed, and only the changed nets' new wires are taken back into the layout.
source $::env(LAYOUT_FLOW)/load.tcl
source $::env(LAYOUT_FLOW)/settings/route.tcl
read_def $results/eco_edit.def
set block [ord::get_db_block]

set changed [dict create]
set changed_file [open $results/eco_changed_nets.txt]
foreach name [split [string trim [read $changed_file]] "\n"] {
  dict set changed $name 1
}
close $changed_file

# Turn each held net's wire into special wiring, shape by shape
set held 0
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if {[dict exists $changed [$net getName]] || [$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set special [odb::dbSWire_create $net ROUTED]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lassign [$shape getViaXY] x y
      odb::dbSBox_create $special $via $x $y NONE
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "eco_route: $held nets held as special wiring, [dict size $changed] to route"

# Route the changed nets
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations $congestion_iterations \
  -congestion_report_file $results/reports/eco_congestion.rpt
detailed_route -output_drc $results/reports/eco_route_drc.rpt -droute_end_iter $route_end_iterations \
  -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer -verbose 1
write_def $results/eco_routed_scratch.def
