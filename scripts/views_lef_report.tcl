# Abstract as a top reads it

proc fail {message} {
  puts "views_lef: ERROR: $message"
  exit 2
}

foreach name {PLATFORM_DIR VIEWS_DIR VIEW_TOP} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "environment variable $name is not set"
  }
}
set tech_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
set block_lef $::env(VIEWS_DIR)/$::env(VIEW_TOP).lef
foreach path [list $tech_lef $block_lef] {
  if {![file isfile $path]} {
    fail "missing file $path"
  }
}

set_thread_count 4

# Read the technology and the abstract alone, as a top would
read_lef $tech_lef
read_lef $block_lef
set master [[ord::get_db] findMaster $::env(VIEW_TOP)]
if {$master eq "NULL" || $master eq ""} {
  fail "no macro $::env(VIEW_TOP) in $block_lef"
}
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set width [$master getWidth]
set height [$master getHeight]
proc um {value} {
  format %.3f [expr {$value / double($::dbu)}]
}
puts "views_lef: macro [$master getName] class [$master getType] size [um $width] x [um $height] um"

# Find the notch from the obstructions: the arm that reaches the top edge ends at its west side, the arm that
# reaches the east edge ends at its south side
set obstructions [$master getObstructions]
if {[llength $obstructions] == 0} {
  fail "the abstract has no obstruction"
}
set notch_x 0
set notch_y 0
foreach box $obstructions {
  if {[$box yMax] == $height && [$box xMax] > $notch_x} {
    set notch_x [$box xMax]
  }
  if {[$box xMax] == $width && [$box yMax] > $notch_y} {
    set notch_y [$box yMax]
  }
}
if {$notch_x == 0 || $notch_x >= $width || $notch_y == 0 || $notch_y >= $height} {
  fail "no notch found in the obstructions (corner at [um $notch_x], [um $notch_y])"
}
puts "views_lef: notch from ([um $notch_x], [um $notch_y]) to ([um $width], [um $height]) um"

# List the obstructions by layer, and any part of them inside the notch
set layers {}
set notch_overlaps 0
foreach box $obstructions {
  set layer [[$box getTechLayer] getName]
  dict lappend layers $layer "([um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]])"
  set overlap_x [expr {min([$box xMax], $width) - max([$box xMin], $notch_x)}]
  set overlap_y [expr {min([$box yMax], $height) - max([$box yMin], $notch_y)}]
  if {$overlap_x > 0 && $overlap_y > 0} {
    incr notch_overlaps
    puts "views_lef: obstruction in the notch on $layer: [lindex [dict get $layers $layer] end]"
  }
}
puts "views_lef: obstructions [llength $obstructions] boxes on [dict size $layers] layers: [join [dict keys $layers] { }]"
set shapes [lsort -unique [lmap {layer boxes} $layers { join $boxes " " }]]
if {[llength $shapes] == 1} {
  puts "views_lef: every layer has the same obstruction boxes: [lindex $shapes 0]"
} else {
  dict for {layer boxes} $layers {
    puts "views_lef: obstruction boxes on $layer: [join $boxes { }]"
  }
}
puts "views_lef: obstruction boxes inside the notch: $notch_overlaps"

# Sort every pin to the edge that it lies on, with its layer and its distance from that edge
proc pin_box {mterm} {
  set boxes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}
set edge_names {west south east north notch_north_facing notch_east_facing}
set tolerance [expr {round(0.5 * $dbu)}]
set pins {}
set power_pins {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set boxes [pin_box $mterm]
  if {[llength $boxes] == 0} {
    fail "pin $name has no shape"
  }
  if {[$mterm getSigType] in {POWER GROUND}} {
    set layer_set [lsort -unique [lmap box $boxes { lindex $box 0 }]]
    lappend power_pins "$name [$mterm getSigType] [llength $boxes] shapes on $layer_set"
    continue
  }
  if {[llength $boxes] != 1} {
    fail "pin $name has [llength $boxes] shapes"
  }
  lassign [lindex $boxes 0] layer x0 y0 x1 y1
  set gaps [dict create \
    west $x0 \
    south $y0 \
    east [expr {$width - $x1}] \
    north [expr {$height - $y1}] \
    notch_north_facing [expr {$x0 >= $notch_x ? $notch_y - $y1 : 1e12}] \
    notch_east_facing [expr {$y0 >= $notch_y ? $notch_x - $x1 : 1e12}]]
  set edge ""
  set best 1e12
  dict for {candidate gap} $gaps {
    if {$gap >= 0 && $gap < $best} {
      set best $gap
      set edge $candidate
    }
  }
  if {$best > $tolerance} {
    fail "pin $name at ([um $x0] [um $y0]) lies on no edge"
  }

  # Check whether an obstruction on the pin's own layer covers it
  set covered 0
  foreach box $obstructions {
    if {[[$box getTechLayer] getName] ne $layer} continue
    if {[$box xMin] <= $x0 && [$box yMin] <= $y0 && [$box xMax] >= $x1 && [$box yMax] >= $y1} {
      set covered 1
    }
  }
  dict lappend pins $edge [list $name $layer $best $covered $x0 $y0 $x1 $y1]
}

# Report each edge
puts [format "views_lef: %-19s %5s %-10s %-12s %-11s %s" edge pins layers "inset um" "under OBS" "span um"]
set total 0
foreach edge $edge_names {
  if {![dict exists $pins $edge]} {
    puts [format "views_lef: %-19s %5d" $edge 0]
    continue
  }
  set list [dict get $pins $edge]
  incr total [llength $list]
  set layer_set [lsort -unique [lmap pin $list { lindex $pin 1 }]]
  set insets [lsort -real -unique [lmap pin $list { um [lindex $pin 2] }]]
  set covered [tcl::mathop::+ {*}[lmap pin $list { lindex $pin 3 }]]
  if {$edge in {west east notch_east_facing}} {
    set low [tcl::mathfunc::min {*}[lmap pin $list { lindex $pin 5 }]]
    set high [tcl::mathfunc::max {*}[lmap pin $list { lindex $pin 7 }]]
    set span "y [um $low] to [um $high]"
  } else {
    set low [tcl::mathfunc::min {*}[lmap pin $list { lindex $pin 4 }]]
    set high [tcl::mathfunc::max {*}[lmap pin $list { lindex $pin 6 }]]
    set span "x [um $low] to [um $high]"
  }
  puts [format "views_lef: %-19s %5d %-10s %-12s %-11s %s" $edge [llength $list] [join $layer_set ,] \
    [join $insets ,] $covered $span]
}
puts "views_lef: signal pins $total"
foreach line $power_pins {
  puts "views_lef: supply pin $line"
}

# List the pins by group on each edge
foreach edge $edge_names {
  if {![dict exists $pins $edge]} continue
  set groups {}
  foreach pin [dict get $pins $edge] {
    regsub {_?\[.*$} [lindex $pin 0] "" group
    dict incr groups $group
  }
  puts "views_lef: $edge: [join [lmap {group count} $groups { expr {"$group $count"} }] {, }]"
}

if {$notch_overlaps > 0} {
  puts "views_lef: FAIL: $notch_overlaps obstruction boxes reach into the notch"
  exit 1
}
puts "views_lef: done"
