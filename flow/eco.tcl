# Functional ECO on the routed database

source $::env(LAYOUT_FLOW)/load.tcl
source $::env(LAYOUT_FLOW)/settings/place.tcl
source $::env(LAYOUT_FLOW)/settings/cts.tcl
source $::env(LAYOUT_FLOW)/settings/route.tcl
source $::env(LAYOUT_FLOW)/settings/eco.tcl
read_db $::env(ECO_BASE)/4_route.odb
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
source $::env(LAYOUT_FLOW)/flow_constraints.tcl
source $::env(LAYOUT_FLOW)/parasitics.tcl
set_dont_use $dont_use

set block [ord::get_db_block]
set db [ord::get_db]
source $::env(ECO_CONE)
set report [open $results/reports/eco_changes.txt w]

# Keep the routed guides, so that only what the patch touches is routed again
global_route -start_incremental

# Tap each register and port that feeds the cones with a buffer of its own beside the driver, so that the
# release's nets gain one short load each and their paths keep their timing
set net_of [dict create]
set touched [dict create]
set added [list]
set taps [list]
set tap_master [$db findMaster $eco_tap_buffer]
foreach entry $eco_boundary {
  lassign $entry name kind owner pin
  if {$kind eq "port"} {
    set bterm [$block findBTerm $owner]
    if {$bterm eq "NULL"} {
      error "eco: no port $owner"
    }
    set net [$bterm getNet]
    set location [list [[$bterm getBBox] xMin] [[$bterm getBBox] yMin]]
  } else {
    set inst [$block findInst $owner]
    if {$inst eq "NULL"} {
      error "eco: no register $owner in the routed database"
    }
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "${eco_prefix}driven_$name"]
      [$inst findITerm $pin] connect $net
    }
    set location [$inst getLocation]
  }
  set tap [odb::dbInst_create $block $tap_master "${eco_prefix}tap_$name"]
  [$tap findITerm A] connect $net
  set tapped [odb::dbNet_create $block "${eco_prefix}$name"]
  [$tap findITerm Y] connect $tapped
  $tap setLocation {*}$location
  $tap setPlacementStatus PLACED
  lappend added $tap
  lappend taps $tap
  dict set net_of $name $tapped
  dict set touched [$net getName] $net
}

# Make the cones' own nets and gates
foreach name $eco_nets {
  dict set net_of $name [odb::dbNet_create $block "${eco_prefix}$name"]
}
foreach entry $eco_gates {
  lassign $entry name master_name pins
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no cell $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  foreach {pin net_name} $pins {
    [$inst findITerm $pin] connect [dict get $net_of $net_name]
  }
  lappend added $inst
}

# Move each changed register's data pin onto its new cone
set dead_nets [list]
foreach entry $eco_registers {
  lassign $entry name root
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no register $name in the routed database"
  }
  set data [$inst findITerm D]
  set old [$data getNet]
  $data disconnect
  $data connect [dict get $net_of $root]
  if {$old ne "NULL"} {
    lappend dead_nets $old
  }
}

# Sweep the gates that now drive nothing, back through the old cones
proc has_loads {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  return 0
}

proc is_combinational {inst} {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [$master isSequential]} {
    return 0
  }
  if {[regexp {^(DFF|SDF|DHL|DLL|ICG|TAPCELL|FILLER|DECAP)} [$master getName]]} {
    return 0
  }
  return 1
}

set removed [list]
while {[llength $dead_nets] > 0} {
  set net [lindex $dead_nets 0]
  set dead_nets [lrange $dead_nets 1 end]
  if {[has_loads $net]} {
    dict set touched [$net getName] $net
    continue
  }
  set drivers [list]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    }
  }
  dict unset touched [$net getName]
  odb::dbNet_destroy $net
  foreach inst $drivers {
    if {![is_combinational $inst]} {
      continue
    }
    set live 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [has_loads [$iterm getNet]]} {
        set live 1
      }
    }
    if {$live} {
      continue
    }
    set inputs [list]
    foreach iterm [$inst getITerms] {
      set input_net [$iterm getNet]
      if {$input_net ne "NULL" && [$iterm isInputSignal] && ![$input_net isSpecial]} {
        lappend inputs $input_net
      }
    }
    lappend removed "[$inst getName] [[$inst getMaster] getName]"
    odb::dbInst_destroy $inst
    foreach input_net $inputs {
      if {[lsearch -exact $dead_nets $input_net] < 0} {
        lappend dead_nets $input_net
      }
    }
  }
}
puts "eco: [llength $taps] taps and [expr {[llength $added] - [llength $taps]}] gates added, [llength $removed] gates swept"
foreach line $removed {
  puts $report "removed $line"
}

# Place each new gate at the centre of what it connects to, a few times over so that chains settle
proc anchor {net skip} {
  set xs [list]
  set ys [list]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {$inst eq $skip || ![$inst isPlaced]} {
      continue
    }
    # Take a heavy net from its driver alone
    if {[llength [$net getITerms]] > 8 && ![$iterm isOutputSignal]} {
      continue
    }
    lassign [$inst getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  return [list $xs $ys]
}

set core [$block getCoreArea]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
set gates [list]
foreach inst $added {
  if {[lsearch -exact $taps $inst] < 0} {
    $inst setLocation $centre_x $centre_y
    lappend gates $inst
  }
}
for {set round 0} {$round < $placement_rounds} {incr round} {
  foreach inst $gates {
    set xs [list]
    set ys [list]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      lassign [anchor $net $inst] net_xs net_ys
      lappend xs {*}$net_xs
      lappend ys {*}$net_ys
    }
    if {[llength $xs] > 0} {
      $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
        [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    }
    $inst setPlacementStatus PLACED
  }
}

# Hold every other cell and net in place and out of repair, so that only the new gates move, change or gain
# buffers
set held [dict create]
foreach inst [$block getInsts] {
  if {[lsearch -exact $added $inst] >= 0} {
    continue
  }
  dict set held $inst [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
  $inst setDoNotTouch 1
}
foreach net [$block getNets] {
  if {![string match "${eco_prefix}*" [$net getName]]} {
    $net setDoNotTouch 1
  }
}
detailed_placement
check_placement -verbose

# Size and buffer the new gates on placement estimates, and mend hold on their paths with delay cells
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
set before_names [dict create]
foreach inst [$block getInsts] {
  dict set before_names [$inst getName] 1
}
repair_design
repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $eco_hold_margin
set_dont_use $hold_cells
set repaired 0
foreach inst [$block getInsts] {
  if {![dict exists $before_names [$inst getName]]} {
    lappend added $inst
    $inst setPlacementStatus PLACED
    incr repaired
  }
}
puts "eco: $repaired cells added by repair"
detailed_placement
check_placement -verbose
report_worst_slack -max
report_worst_slack -min

# Release the held cells and nets, each with its own status
dict for {inst status} $held {
  $inst setPlacementStatus $status
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
foreach inst $added {
  puts $report "added [$inst getName] [[$inst getMaster] getName]"
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}

# Route again every net whose pins changed
global_connect
foreach {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts $report "rerouted $name"
}
puts "eco: [dict size $touched] nets to route again"
close $report
global_route -end_incremental

detailed_route -output_drc $results/reports/4_route_drc.rpt -droute_end_iter $route_end_iterations \
  -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer -verbose 1

write_db $results/4_route.odb
write_def $results/4_route.def

# Time the routed wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/4_route.spef
foreach corner {slow fast} {
  read_spef -corner $corner $results/4_route.spef
}
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
source $::env(LAYOUT_FLOW)/stage_summary.tcl
write_stage_summary $results/reports/4_route_summary.txt $results/reports/4_route_drc.rpt
