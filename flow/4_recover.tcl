# Area and power recovery on the routed database

source $::env(LAYOUT_FLOW)/load.tcl
source $::env(LAYOUT_FLOW)/settings/place.tcl
source $::env(LAYOUT_FLOW)/settings/cts.tcl
source $::env(LAYOUT_FLOW)/settings/route.tcl
source $::env(LAYOUT_FLOW)/settings/recover.tcl
read_db $results/4_route.odb
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
source $::env(LAYOUT_FLOW)/flow_constraints.tcl
source $::env(LAYOUT_FLOW)/parasitics.tcl
set_dont_use $dont_use
set block [ord::get_db_block]
set db [ord::get_db]

# Time the routed wires as the routing stage extracted them
read_extracted $results/4_route.spef
report_worst_slack -max
report_worst_slack -min
set report [open $results/reports/4_recover_changes.txt w]

# Every change below is kept only while the worst setup slack stays at the margin, or at the routed slack where
# that is lower
proc worst_setup {} {
  return [expr {[sta::worst_slack_cmd max] * 1e12}]
}
set setup_floor [expr {min($recover_setup_margin, [worst_setup])}]
puts [format "recover: setup floor %.2f ps" $setup_floor]

# Hold the clock tree, the port buffers, the scan flops and the spare cells as they are
proc is_held {inst} {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master] || [string match ICG* $master] || [$inst isDoNotTouch]} {
    return 1
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    if {[$net getSigType] eq "CLOCK" || [llength [$net getBTerms]] > 0} {
      return 1
    }
  }
  return 0
}
set held 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE" && [is_held $inst]} {
    set keep([$inst getName]) 1
    incr held
  }
}

# Hold the buffer tree of scan_en too, since the functional timing here does not bind it: swaps and smaller sizes
# there had left chains of 33 buffers, 5.3 ns deep, which missed setup in the shift mode
set scan_nets [list [[$block findBTerm scan_en] getNet]]
while {[llength $scan_nets] > 0} {
  set net [lindex $scan_nets 0]
  set scan_nets [lrange $scan_nets 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      continue
    }
    if {![info exists keep([$inst getName])]} {
      set keep([$inst getName]) 1
      incr held
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend scan_nets [$output getNet]
      }
    }
  }
}
puts "recover: $held clock-tree cells, port buffers, scan flops, spare cells and scan_en buffers held"

# Setup slack of the worst path through a cell, at its outputs
proc cell_setup_slack {name} {
  set worst 1e30
  foreach pin [get_pins -quiet "$name/*" -filter "direction == output"] {
    set slack [get_property $pin slack_max]
    if {$slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Swap LVT and SLVT cells to their RVT twins of the same footprint, best setup slack first
set candidates [list]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[info exists keep($name)] || ![regexp {^(.*)_ASAP7_75t_(L|SL)$} $master -> base vt]} {
    continue
  }
  if {[$db findMaster ${base}_ASAP7_75t_$recover_vt] eq "NULL"} {
    continue
  }
  set slack [cell_setup_slack $name]
  if {$slack >= $setup_floor} {
    lappend candidates [list $name $slack $master ${base}_ASAP7_75t_$recover_vt]
  }
}
puts "recover: [llength $candidates] LVT and SLVT cells with the margin before a swap"
set swaps 0
foreach entry [lsort -real -decreasing -index 1 $candidates] {
  lassign $entry name slack master twin
  set inst [$block findInst $name]
  replace_cell $inst $twin
  if {[worst_setup] < $setup_floor} {
    replace_cell $inst $master
  } else {
    puts $report "swapped $name $master $twin"
    incr swaps
  }
}
puts "recover: $swaps cells swapped to RVT"
report_worst_slack -max
report_worst_slack -min

# Setup slack of the worst path through a net, at its driver
proc net_setup_slack {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      set slack [get_property $pin slack_max]
      return [expr {$slack eq "INF" ? 1e30 : $slack}]
    }
  }
  return 1e30
}

# Setup slack of the worst path through any net of a cell, since each of them is routed again if it changes
proc nets_setup_slack {inst} {
  set worst [cell_setup_slack [$inst getName]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$iterm isInputSignal]} {
      set worst [expr {min($worst, [net_setup_slack $net])}]
    }
  }
  return $worst
}

# Input pin capacitance of a cell, the larger of the two corners
proc input_caps {master_name} {
  if {![info exists ::input_cap_cache($master_name)]} {
    set caps [dict create]
    foreach lib_pin [get_lib_pins */$master_name/*] {
      if {[get_property $lib_pin direction] eq "input"} {
        set pin_name [get_property $lib_pin name]
        set cap [get_property $lib_pin capacitance]
        if {![dict exists $caps $pin_name] || $cap > [dict get $caps $pin_name]} {
          dict set caps $pin_name $cap
        }
      }
    }
    set ::input_cap_cache($master_name) $caps
  }
  return $::input_cap_cache($master_name)
}

# A smaller cell must load its drivers no more than the cell it replaces, so that no path beside it slows
proc loads_no_more {smaller master_name} {
  set own [input_caps $master_name]
  dict for {pin cap} [input_caps $smaller] {
    if {![dict exists $own $pin] || $cap > [dict get $own $pin]} {
      return 0
    }
  }
  return 1
}

# Keep the routed guides from here on, so that only what changed is routed again
global_route -start_incremental

# Downsize to the smallest cell of the same function, pins and threshold that keeps the setup floor, best setup
# slack first. Every net of the cell needs the routing allowance beyond the margin, since its nets are routed
# again and a new route can run longer. Hold cells are left to the next step.
set families [dict create]
set size_pattern {^(.+?)x(\d+(?:p\d+)?)(f|DC)?_ASAP7_75t_(R|L|SL)$}
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    set master_name [$master getName]
    if {[regexp $size_pattern $master_name -> family size suffix vt]
        && ![string match *xp* $master_name] && ![string match *x1p* $master_name]} {
      set pins [lsort [lmap mterm [$master getMTerms] {$mterm getName}]]
      dict lappend families "$family $vt $pins" [list $master_name [expr {[$master getWidth] * [$master getHeight]}]]
    }
  }
}
set candidates [list]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[info exists keep($name)] || [string match HB* $master_name]
      || ![regexp $size_pattern $master_name -> family size suffix vt]} {
    continue
  }
  set key "$family $vt [lsort [lmap mterm [$master getMTerms] {$mterm getName}]]"
  set area [expr {[$master getWidth] * [$master getHeight]}]
  set smaller [list]
  foreach entry [lsort -integer -index 1 [dict get $families $key]] {
    if {[lindex $entry 1] < $area && [loads_no_more [lindex $entry 0] $master_name]} {
      lappend smaller [lindex $entry 0]
    }
  }
  if {[llength $smaller] == 0} {
    continue
  }
  set slack [nets_setup_slack $inst]
  if {$slack >= $recover_setup_margin + $recover_route_allowance} {
    lappend candidates [list $name $slack $master_name $smaller]
  }
}
puts "recover: [llength $candidates] cells with a smaller size and the slack for it"
set resizes [list]
foreach entry [lsort -real -decreasing -index 1 $candidates] {
  lassign $entry name slack master smaller
  set inst [$block findInst $name]
  foreach size $smaller {
    replace_cell $inst $size
    if {[worst_setup] >= $setup_floor} {
      lappend resizes [list $name $master $size]
      break
    }
    replace_cell $inst $master
  }
}

# Take back the sizes that break a slew, capacitance or fanout limit, latest first, each only where the setup
# floor still holds without it
set limits_file $results/reports/4_recover_limits.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $limits_file
set handle [open $limits_file]
set limits_text [read $handle]
close $handle
set kept [list]
set undone 0
foreach entry [lreverse $resizes] {
  lassign $entry name from to
  if {[string first "[string map {"\\" ""} $name]/" $limits_text] >= 0} {
    replace_cell [$block findInst $name] $from
    incr undone
  } else {
    lappend kept $entry
  }
}
set resizes [lreverse $kept]
puts "recover: $undone resizes taken back for electrical limits"

# A size taken back loads its driver again, so take back the resizes on and beside the paths that are now under
# the floor
for {set round 0} {$round < 8 && [worst_setup] < $setup_floor} {incr round} {
  set near [dict create]
  foreach path [find_timing_paths -path_delay max -slack_max $setup_floor -group_path_count 500] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      foreach other [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin]] {
        dict set near [get_full_name [get_cells -of_objects $other]] 1
      }
    }
  }
  set kept [list]
  foreach entry $resizes {
    lassign $entry name from to
    if {[dict exists $near [string map {"\\" ""} $name]]} {
      replace_cell [$block findInst $name] $from
    } else {
      lappend kept $entry
    }
  }
  puts "recover: [expr {[llength $resizes] - [llength $kept]}] resizes near paths under the floor taken back"
  if {[llength $kept] == [llength $resizes]} {
    break
  }
  set resizes $kept
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $limits_file
set resized [list]
foreach entry $resizes {
  puts $report "resized [join $entry]"
  lappend resized [$block findInst [lindex $entry 0]]
}
puts "recover: [llength $resized] cells resized"
report_worst_slack -max
report_worst_slack -min

# Take out the hold cells that the extracted timing shows are not needed, best hold slack first. Each cell's
# loads are moved onto its input net, and the move is kept only where the hold slack at them stays at the margin
# and the worst setup slack does not fall; otherwise the loads go back.
proc min_hold_slack {pins} {
  set worst 1e30
  foreach pin $pins {
    set slack [get_property $pin slack_min]
    if {$slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}
set hold_floor [expr {min($setup_floor, [worst_setup])}]
set hold_candidates [list]
foreach inst [$block getInsts] {
  if {[string match HB* [[$inst getMaster] getName]]} {
    set name [$inst getName]
    lappend hold_candidates [list $name [min_hold_slack [get_pins $name/Y]]]
  }
}
set removable [list]
foreach entry [lsort -real -decreasing -index 1 $hold_candidates] {
  lassign $entry name slack_before
  if {$slack_before < $recover_hold_margin} {
    continue
  }
  set inst [$block findInst $name]
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  # A hold cell at a port is that port's buffer, and stays. Its input net is routed again on removal, so it needs
  # the routing allowance as a resized cell does.
  if {[llength [$output getBTerms]] > 0 || [llength [$input getBTerms]] > 0
      || [net_setup_slack $input] < $recover_setup_margin + $recover_route_allowance} {
    continue
  }
  set loads [list]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      lappend loads $iterm
    }
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
  set load_pins [lmap iterm $loads {get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}]
  set slack_after [min_hold_slack $load_pins]
  if {$slack_after >= $recover_hold_margin && [worst_setup] >= $hold_floor} {
    lappend removable [list $name [[$inst getMaster] getName] $slack_before $slack_after]
  } else {
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $output
    }
  }
}
puts "recover: [llength $removable] of [llength $hold_candidates] hold cells not needed"

# Remove the hold cells that drive nothing now, with their output nets
set touched [dict create]
foreach inst $resized {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach entry $removable {
  lassign $entry name master slack_before slack_after
  set inst [$block findInst $name]
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  puts $report [format "removed %s %s hold slack %.1f ps before, %.1f ps after" $name $master $slack_before $slack_after]
  odb::dbInst_destroy $inst
  dict unset touched [$output getName]
  odb::dbNet_destroy $output
  dict set touched [$input getName] $input
}

# Legalize the given cells alone, with every other cell locked
proc place_alone {insts} {
  set moving [dict create]
  foreach inst $insts {
    dict set moving [$inst getName] 1
  }
  set status [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $moving [$inst getName]]} {
      dict set status $inst [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  dict for {inst placement} $status {
    $inst setPlacementStatus $placement
  }
  check_placement -verbose
}

# Route again every net whose pins changed, then extract and time both corners
proc route_again {touched drc_report} {
  global_connect
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "recover: [dict size $touched] nets to route again"
  global_route -end_incremental
  detailed_route -output_drc $drc_report -droute_end_iter $::route_end_iterations \
    -bottom_routing_layer $::min_signal_layer -top_routing_layer $::max_signal_layer -verbose 1
  write_db $::results/4_recover.odb
  write_def $::results/4_recover.def
  extract_spef $::results/4_recover.def $::results/4_recover.spef
  read_extracted $::results/4_recover.spef
  report_worst_slack -max
  report_worst_slack -min
}

place_alone $resized
puts $report "summary swapped $swaps resized [llength $resized] removed [llength $removable] rerouted [dict size $touched]"
route_again $touched $results/reports/4_recover_drc.rpt

# Mend what the new routes missed: slew and load limits, setup by sizing and buffering on the paths under the
# floor, aiming at the margin, hold with delay cells at the ends under the margin, with their nets routed again
proc limit_violations {file} {
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $file
  set handle [open $file]
  set text [read $handle]
  close $handle
  return [regexp -all -line {\(VIOLATED\)} $text]
}
# Mend again where the mend's own new routes leave a path under the floor, up to recover_mend_rounds times
for {set round 1} {$round <= $recover_mend_rounds} {incr round} {
  set violations [limit_violations $results/reports/4_recover_limits.rpt]
  puts "recover: $violations pins over a slew, capacitance or fanout limit after routing"
  if {[sta::worst_slack_cmd min] * 1e12 >= $recover_hold_margin && [worst_setup] >= $setup_floor && $violations == 0} {
    break
  }
  puts "recover: mend round $round"
  global_route -start_incremental
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  if {$violations > 0} {
    repair_design
  }
  if {[worst_setup] < $setup_floor} {
    repair_timing -setup -setup_margin $recover_setup_margin -skip_gate_cloning
  }
  if {[sta::worst_slack_cmd min] * 1e12 < $recover_hold_margin} {
    unset_dont_use $hold_cells
    repair_timing -hold -hold_margin $recover_hold_margin -hold_missed_only -skip_size_down
    set_dont_use $hold_cells
  }
  set changed [list]
  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq $master} {
      continue
    }
    lappend changed $inst
    puts $report "mended $name $master"
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  puts "recover: [llength $changed] cells added or resized to mend the routed timing"
  puts $report "mended changed [llength $changed] rerouted [dict size $touched]"
  place_alone $changed
  route_again $touched $results/reports/4_recover_drc.rpt
}
close $report
puts "recover: [limit_violations $results/reports/4_recover_limits.rpt] pins over a slew, capacitance or fanout limit"

# Record what the gate holds against the pending list
report_tns -max
report_tns -min
report_checks -path_delay max -group_path_count 20 -format end > $results/reports/4_recover_setup_ends.rpt
report_checks -path_delay max -fields {slew cap} -digits 1 > $results/reports/4_recover_setup_worst.rpt
source $::env(LAYOUT_FLOW)/hold_classes.tcl
hold_classes $results/reports/4_recover_hold.tsv 10 $results/reports/4_recover_hold_worst.rpt
source $::env(LAYOUT_FLOW)/stage_summary.tcl
write_stage_summary $results/reports/4_recover_summary.txt $results/reports/4_recover_drc.rpt
