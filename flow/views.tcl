# Hand-off views

set platform $::env(PLATFORM_DIR)
set results $::env(LAYOUT_RESULTS)
set views $::env(VIEWS_DIR)
set corner $::env(VIEW_CORNER)
source $::env(LAYOUT_FLOW)/settings/floorplan.tcl
set_thread_count $::env(LAYOUT_THREADS)
suppress_message STA 1212

# Read the technology, cells and bank macro
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/${sram_master}.lef

# Read this corner's views alone. With several corners loaded, a model takes the slow clock-to-output into the
# fast corner's arcs.
foreach vt {RVT LVT SLVT} {
  foreach {group release} {AO 211120 OA 211120 SIMPLE 211120 INVBUF 220122 SEQ 220123} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${release}.lib*]
  }
}
read_liberty $platform/lib/NLDM/${sram_master}.lib

# Time the routed block on its extracted wires, with the constraints that drive no input
read_db $results/5_final.odb
read_spef $results/5_final.spef
set ::clock_tree_built 1
read_sdc $views/sdc/func.sdc
report_worst_slack -max
report_worst_slack -min

# Write the timing model of this corner
write_timing_model -library_name ${::env(VIEW_TOP)}_$corner -cell_name $::env(VIEW_TOP) \
  $views/$::env(VIEW_TOP)_$corner.lib
puts "views: wrote $::env(VIEW_TOP)_$corner.lib"

# Write the abstract, the netlist and the constraints once, with the slow corner; the constraints get their
# drivers back for the hand-off
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/$::env(VIEW_TOP).lef

  # Cut the notch out of every obstruction, which the abstract draws over the whole bounding box, so that the
  # block next to it can place and route there
  source $results/floorplan_geometry.tcl
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_block] getDefUnits]
  set width [format %g [expr {[$die xMax] / double($dbu)}]]
  set height [format %g [expr {[$die yMax] / double($dbu)}]]
  lassign $notch_box notch_x notch_y
  set handle [open $views/$::env(VIEW_TOP).lef]
  set abstract [read $handle]
  close $handle
  set full_box "RECT  0 0 $width $height ;"
  set outline "POLYGON  0 0 $width 0 $width $notch_y $notch_x $notch_y $notch_x $height 0 $height ;"
  set cuts [regsub -all -- [string map {. \\.} $full_box] $abstract $outline abstract]
  if {$cuts == 0} {
    error "views: no obstruction over the whole bounding box ($full_box) in the abstract"
  }
  # Open a slot in the pin layer's obstruction from each notch pin out to the notch edge, as wide as the pin and
  # a wide shape's spacing either side, since the router takes the obstruction for wide metal. The notch pins
  # stand back 0.1 um from the edge, and the top's router must reach them across that strip, which holds no metal.
  set slots [dict create]
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        set spacing [expr {[$layer getSpacing [expr {10 * $dbu}] 0] / double($dbu)}]
        set xl [expr {[$box xMin] / double($dbu)}]
        set yl [expr {[$box yMin] / double($dbu)}]
        set xh [expr {[$box xMax] / double($dbu)}]
        set yh [expr {[$box yMax] / double($dbu)}]
        if {$xl >= $notch_x && $yh < $notch_y && $notch_y - $yh <= 0.2} {
          dict lappend slots [$layer getName] \
            [list north [expr {$xl - $spacing}] [expr {$xh + $spacing}] $yh]
        } elseif {$yl >= $notch_y && $xh < $notch_x && $notch_x - $xh <= 0.2} {
          dict lappend slots [$layer getName] \
            [list east [expr {$yl - $spacing}] [expr {$yh + $spacing}] $xh]
        }
      }
    }
  }
  if {[dict size $slots] == 0} {
    error "views: no pin found standing back from a notch edge"
  }
  set slot_count 0
  dict for {layer_name layer_slots} $slots {
    set points [list 0 0 $width 0 $width $notch_y]
    foreach slot [lsort -real -decreasing -index 1 [lsearch -all -inline -index 0 $layer_slots north]] {
      lassign $slot side low high inner
      lappend points $high $notch_y $high $inner $low $inner $low $notch_y
    }
    lappend points $notch_x $notch_y
    foreach slot [lsort -real -increasing -index 1 [lsearch -all -inline -index 0 $layer_slots east]] {
      lassign $slot side low high inner
      lappend points $notch_x $low $inner $low $inner $high $notch_x $high
    }
    lappend points $notch_x $height 0 $height
    set slotted "POLYGON  [join [lmap point $points {format %g $point}]] ;"
    set pattern "(LAYER $layer_name ;\\s*)[string map {. \\.} $outline]"
    if {[regsub -- $pattern $abstract "\\1$slotted" abstract] != 1} {
      error "views: no single obstruction of the L on $layer_name to open slots in"
    }
    incr slot_count [llength $layer_slots]
  }
  puts "views: opened $slot_count slots to notch pins on [join [dict keys $slots] {, }]"

  set handle [open $views/$::env(VIEW_TOP).lef w]
  puts -nonewline $handle $abstract
  close $handle
  puts "views: notch cut out of $cuts obstructions"
  write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $views/$::env(VIEW_TOP).v
  read_sdc $::env(VIEW_SDC)
  write_sdc -map_hpins $views/$::env(VIEW_TOP).sdc
  puts "views: wrote $::env(VIEW_TOP).lef, $::env(VIEW_TOP).v and $::env(VIEW_TOP).sdc"
}
