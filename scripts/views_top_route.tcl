# Route a small top to the abstract's pins

proc fail {message} {
  puts "views_top: ERROR: $message"
  exit 2
}

foreach name {PLATFORM_DIR VIEWS_DIR VIEW_TOP TOP_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "environment variable $name is not set"
  }
}
set platform $::env(PLATFORM_DIR)
set block $::env(VIEW_TOP)
set out $::env(TOP_DIR)
file mkdir $out
set_thread_count 4

# Read the technology, the cells and the block's abstract
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(VIEWS_DIR)/$block.lef

# Write a top that joins every notch pin, and one pin of the west and south edges, to a port of its own
set master [[ord::get_db] findMaster $block]
if {$master eq "NULL"} {
  fail "no master $block in the abstract"
}
set joined [dict create]
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  if {[string match bitmap_* $name] || $name in {clk probe_valid scan_en}} {
    dict set joined $name [string tolower [$mterm getIoType]]
  }
}
set handle [open $out/top.v w]
set index 0
set ports [dict create]
foreach name [dict keys $joined] {
  dict set ports $name "p_[incr index]"
}
puts $handle "module top ([join [dict values $ports] {, }]);"
dict for {name direction} $joined {
  puts $handle "  $direction [dict get $ports $name];"
}
# Join the single-bit pins here, and the bus bits in the database once the top is linked
set scalars [lsearch -all -inline -not [dict keys $joined] {*\[*}]
puts $handle "  $block u_block ([join [lmap name $scalars { format {.%s(%s)} $name [dict get $ports $name] }] {, }]);"
puts $handle "endmodule"
close $handle
read_verilog $out/top.v
link_design top
set instance [[ord::get_db_block] findInst u_block]
foreach name [dict keys $joined] {
  if {$name in $scalars} {
    continue
  }
  set iterm [$instance findITerm $name]
  set net [[ord::get_db_block] findNet [dict get $ports $name]]
  if {$iterm eq "NULL" || $net eq "NULL"} {
    fail "cannot join $name to [dict get $ports $name]"
  }
  $iterm connect $net
}

# Place the block with room around it. The margin of 11.52 um is a multiple of every layer's track pitch, so the
# block's pins stay on the top's tracks.
set margin 11.52
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set instance [[ord::get_db_block] findInst u_block]
set width [expr {[[$instance getMaster] getWidth] / double($dbu) + 2 * $margin}]
set height [expr {[[$instance getMaster] getHeight] / double($dbu) + 2 * $margin}]
initialize_floorplan -die_area "0 0 $width $height" -core_area "0 0 $width $height" -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
$instance setLocation [expr {round($margin * $dbu)}] [expr {round($margin * $dbu)}]
$instance setPlacementStatus FIRM

# Put the top's ports on its own edges: each notch pin's port straight across the notch from it, the others from
# their side
foreach name [dict keys $joined] {
  set mterm [$master findMTerm $name]
  set box [[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getBox]
  set x [expr {$margin + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {$margin + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set port [dict get $ports $name]
  if {[string match bitmap_* $name]} {
    place_pin -pin_name $port -layer M5 -location [list $x $height] -force_to_die_boundary
  } elseif {$name eq "clk"} {
    place_pin -pin_name $port -layer M6 -location [list $width $y] -force_to_die_boundary
  } elseif {$name eq "probe_valid"} {
    place_pin -pin_name $port -layer M4 -location [list 0 $y] -force_to_die_boundary
  } else {
    place_pin -pin_name $port -layer M5 -location [list $x 0] -force_to_die_boundary
  }
}

# Route the joined nets
set_routing_layers -signal M2-M7
global_route -verbose
detailed_route -output_drc $out/top_route_drc.rpt -verbose 1
write_def $out/top.def

# Report each net's wiring and the router's findings
set unrouted 0
set routed 0
foreach name [dict keys $joined] {
  set net [[ord::get_db_block] findNet [dict get $ports $name]]
  set wire [$net getWire]
  set length [expr {$wire eq "NULL" ? 0 : [$wire getLength] / double($dbu)}]
  if {$wire eq "NULL"} {
    incr unrouted
  }
  if {$name in {clk probe_valid scan_en bitmap_valid bitmap_ready}} {
    puts [format "views_top: net %-13s wire %8.2f um" $name $length]
  }
}
puts "views_top: [dict size $joined] nets joined to the block's pins"
set handle [open $out/top_route_drc.rpt]
set report [read $handle]
close $handle
foreach {all type sources box} [regexp -all -inline {violation type: ([^\n]+)\n\s*srcs: ([^\n]+)\n\s*bbox = ([^\n]+)} $report] {
  puts "views_top: $type, $sources, $box"
}
set violations [detailed_route_num_drvs]
puts "views_top: router violations $violations, unrouted nets $unrouted"
if {$violations > 0 || $unrouted > 0} {
  puts "views_top: FAIL"
  exit 1
}
puts "views_top: done"
