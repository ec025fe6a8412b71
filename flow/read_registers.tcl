# Arm read register placement

set block [ord::get_db_block]
set dbu [$block getDefUnits]
source $results/floorplan_geometry.tcl

# Find the inner end of each arm's spine: the east spine opens into the corner quadrant at its west end,
# and the north spine turns down the innermost channel of its lower row
lassign $region_box(east) east_x1
lassign $region_box(north) north_x1 north_y1
foreach box $spine_boxes {
  lassign $box x1 y1 x2 y2
  if {$x1 >= $east_x1 - 0.01} {
    set anchor(0) [list $x1 $y1 [expr {$x1 + $read_register_length}] $y2]
  } else {
    set north_spine $box
  }
}
set inner_channel ""
foreach box $channel_boxes {
  lassign $box x1 y1 x2 y2
  if {abs($y1 - $north_y1) < 0.01 && ($inner_channel eq "" || $x1 > [lindex $inner_channel 0])} {
    set inner_channel $box
  }
}
lassign $inner_channel channel_x1 - channel_x2
set anchor(1) [list [expr {($channel_x1 + $channel_x2 - $read_register_length) / 2.0}] [lindex $north_spine 1] \
  [expr {($channel_x1 + $channel_x2 + $read_register_length) / 2.0}] [lindex $north_spine 3]]

# Collect each arm's read register bits in bit order
foreach arm {0 1} {
  set read_bits($arm) [list]
}
foreach inst [$block getInsts] {
  if {[regexp $read_register_pattern [$inst getName] -> arm bit]} {
    lappend read_bits($arm) [list $bit $inst]
  }
}

# Put the bits into the rows of the anchor box, spread evenly over its rows and kept clear of taps,
# and fix them there, so that placement and repair build the chain and the fan-out around them
foreach arm {0 1} {
  set arm_bits [lsort -integer -index 0 $read_bits($arm)]
  if {[llength $arm_bits] == 0} {
    error "read registers: no register of arm $arm matches $read_register_pattern"
  }
  lassign $anchor($arm) bx1 by1 bx2 by2
  set anchor_rows [list]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= round($by1 * $dbu) && [$box yMax] <= round($by2 * $dbu) &&
        [$box xMin] <= round($bx1 * $dbu) && [$box xMax] >= round($bx2 * $dbu)} {
      lappend anchor_rows $row
    }
  }
  set anchor_rows [lsort -integer -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $anchor_rows]

  # Find the free slots of each row, one flop wide and a gap apart
  set placed_boxes [list]
  foreach inst [$block getInsts] {
    if {[$inst isPlaced]} {
      set ibox [$inst getBBox]
      lappend placed_boxes [list [$ibox xMin] [$ibox yMin] [$ibox xMax] [$ibox yMax]]
    }
  }
  set flop_width [[[lindex $arm_bits 0 1] getMaster] getWidth]
  set site_width [[[lindex $anchor_rows 0] getSite] getWidth]
  set slot_gap [expr {$read_register_gap_sites * $site_width}]
  set row_slots [list]
  foreach row $anchor_rows {
    set box [$row getBBox]
    set row_origin [$box xMin]
    set blocked_spans [list]
    foreach ibox $placed_boxes {
      lassign $ibox ix1 iy1 ix2 iy2
      if {$iy1 < [$box yMax] && $iy2 > [$box yMin] && $ix2 > round($bx1 * $dbu) && $ix1 < round($bx2 * $dbu)} {
        lappend blocked_spans [list $ix1 $ix2]
      }
    }
    set x [expr {$row_origin + int(ceil((round($bx1 * $dbu) + $slot_gap - $row_origin) / double($site_width))) * $site_width}]
    set free_slots [list]
    while {$x + $flop_width + $slot_gap <= round($bx2 * $dbu)} {
      set free 1
      foreach span $blocked_spans {
        if {$x < [lindex $span 1] + $slot_gap && $x + $flop_width + $slot_gap > [lindex $span 0]} {
          set free 0
        }
      }
      if {$free} {
        lappend free_slots $x
        incr x [expr {$flop_width + $slot_gap}]
      } else {
        incr x $site_width
      }
    }
    lappend row_slots [list $row $free_slots]
  }

  # Take rows spread evenly over the box first, then the others, until every bit has a slot
  set slot_count 0
  foreach row_entry $row_slots {
    incr slot_count [llength [lindex $row_entry 1]]
  }
  if {$slot_count < [llength $arm_bits]} {
    error "read registers: arm $arm needs [llength $arm_bits] slots, its anchor box holds $slot_count"
  }
  set slots_per_row [expr {int(ceil(double($slot_count) / [llength $row_slots]))}]
  set rows_needed [expr {int(ceil(double([llength $arm_bits]) / $slots_per_row))}]
  set row_step [expr {double([llength $row_slots]) / $rows_needed}]
  set chosen_rows [list]
  for {set index 0} {$index < $rows_needed} {incr index} {
    lappend chosen_rows [lindex $row_slots [expr {int($index * $row_step)}]]
  }
  foreach row_entry $row_slots {
    if {[lsearch -exact $chosen_rows $row_entry] < 0} {
      lappend chosen_rows $row_entry
    }
  }
  set bits_placed 0
  foreach row_entry $chosen_rows {
    lassign $row_entry row row_free
    foreach x $row_free {
      if {$bits_placed >= [llength $arm_bits]} {
        break
      }
      set inst [lindex $arm_bits $bits_placed 1]
      $inst setOrient [$row getOrient]
      $inst setLocation $x [[$row getBBox] yMin]
      $inst setPlacementStatus FIRM
      incr bits_placed
    }
  }
  if {$bits_placed < [llength $arm_bits]} {
    error "read registers: arm $arm placed only $bits_placed of [llength $arm_bits] bits"
  }
  puts [format "read registers: arm %d, %d bits fixed in %.2f %.2f %.2f %.2f" $arm $bits_placed $bx1 $by1 $bx2 $by2]
}
