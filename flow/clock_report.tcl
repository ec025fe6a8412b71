# Clock arrival report

# Late arrivals are the slow corner's and early ones the fast corner's, derates included. The bank's
# view gives no internal clock latency, so a bank counts from its clock pin, and these figures are
# estimates.
proc clock_report {path} {
  global results sram_master
  source $results/floorplan_geometry.tcl
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]

  # Sort the register clock pins by region and role
  set groups [dict create]
  set port_pins [dict create]
  foreach start [get_fanin -to [all_outputs] -startpoints_only -flat] {
    if {[get_property $start is_register_clock]} {
      dict set port_pins [get_full_name $start] 1
    }
  }
  # Take scan_en out, since it reaches every flop and is held low in the functional mode
  set inputs [list]
  foreach port [all_inputs -no_clocks] {
    if {[get_full_name $port] ne "scan_en"} {
      lappend inputs $port
    }
  }
  foreach endpoint [get_fanout -from $inputs -endpoints_only -flat] {
    if {[get_property $endpoint is_port]} {
      continue
    }
    set clock [get_pins -quiet "[get_full_name [get_cells -of_objects $endpoint]]/CLK"]
    if {$clock ne ""} {
      dict set port_pins [get_full_name $clock] 1
    }
  }
  set command_pins [dict create]
  foreach inst [get_cells -hierarchical -filter "ref_name == $sram_master"] {
    foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
      if {[get_property $pin lib_pin_name] eq "clk"} {
        continue
      }
      foreach start [get_fanin -to $pin -startpoints_only -only_cells] {
        dict set command_pins "[get_full_name $start]/CLK" 1
      }
    }
  }
  foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    if {[[$inst getMaster] getName] eq $sram_master} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set region corner
    foreach candidate {east north} {
      lassign $region_box($candidate) x1 y1 x2 y2
      if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
        set region $candidate
      }
    }
    if {[dict exists $command_pins $name]} {
      dict lappend groups "$region bank command registers" $pin
    } elseif {[dict exists $port_pins $name]} {
      dict lappend groups "port registers" $pin
    } else {
      dict lappend groups "$region registers" $pin
    }
    dict lappend groups "all registers" $pin
  }
  foreach inst [get_cells -hierarchical -filter "ref_name == $sram_master"] {
    dict lappend groups "bank clock pins" [get_pins "[get_full_name $inst]/clk"]
  }

  # Print each group's arrivals, then the spread over all sinks and the port registers' offset
  set handle [open $path w]
  puts $handle [format "%-32s %6s %8s %8s %8s %8s %8s %8s" group pins late_min late_mean late_max \
    early_min early_mean early_max]
  set sinks [list]
  dict for {group pins} $groups {
    set late [lmap pin $pins {get_property $pin arrival_max_rise}]
    set early [lmap pin $pins {get_property $pin arrival_min_rise}]
    set stats($group) [list [tcl::mathfunc::min {*}$late] [expr {[tcl::mathop::+ {*}$late] / [llength $late]}] \
      [tcl::mathfunc::max {*}$late] [tcl::mathfunc::min {*}$early] \
      [expr {[tcl::mathop::+ {*}$early] / [llength $early]}] [tcl::mathfunc::max {*}$early]]
    puts $handle [format "%-32s %6d %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f" $group [llength $pins] {*}$stats($group)]
  }
  set all [concat [dict get $groups "all registers"] [dict get $groups "bank clock pins"]]
  set late [lmap pin $all {get_property $pin arrival_max_rise}]
  set early [lmap pin $all {get_property $pin arrival_min_rise}]
  set late_mean [lindex $stats(all registers) 1]
  set early_mean [lindex $stats(all registers) 4]
  puts $handle ""
  puts $handle [format "insertion_late_ps %.1f" [tcl::mathfunc::max {*}$late]]
  puts $handle [format "skew_late_ps %.1f" [expr {[tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$late]}]]
  puts $handle [format "skew_early_ps %.1f" [expr {[tcl::mathfunc::max {*}$early] - [tcl::mathfunc::min {*}$early]}]]
  if {[dict exists $groups "port registers"]} {
    lassign $stats(port registers) late_min - late_max early_min - early_max
    puts $handle [format "port_offset_late_ps %.1f" \
      [expr {max($late_max - $late_mean, $late_mean - $late_min)}]]
    puts $handle [format "port_offset_early_ps %.1f" \
      [expr {max($early_max - $early_mean, $early_mean - $early_min)}]]
  }
  close $handle
}
