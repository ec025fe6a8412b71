# Clock tree

source $::env(LAYOUT_FLOW)/load.tcl
source $::env(LAYOUT_FLOW)/settings/place.tcl
source $::env(LAYOUT_FLOW)/settings/cts.tcl
read_db $results/2_place.odb
read_sdc $::env(LAYOUT_SDC)
source $::env(LAYOUT_FLOW)/parasitics.tcl
set_dont_use $dont_use
set block [ord::get_db_block]

# Take the bank clock pins off the clock net, so that the tree builder does not give the banks a tree of
# their own; they are hung on the register tree below.
set banks [list]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    set pin [$inst findITerm clk]
    lappend banks [list $inst [$pin getNet]]
    $pin disconnect
  }
}
puts "clock tree: [llength $banks] bank clock pins taken off the clock net"

# Build the tree from the clock pin at the concave corner, with the tree's cells and the clock gates' sizes
# freed from the dont-use list
unset_dont_use [concat $cts_root_buffer $cts_buffers $cts_gate_cells]
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
  -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter \
  -distance_between_buffers $cts_buffer_distance -max_skew $cts_max_skew -balance_levels
set_dont_use [concat $cts_root_buffer $cts_buffers $cts_gate_cells]
stage_hook cts_built

# Find the register that drives a bank input, through any buffers
proc driving_register {net} {
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[string match SDFH* [[$driver getMaster] getName]]} {
      return $driver
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# Hang each bank clock pin on the net that feeds the clock gate of its command registers, through a
# buffer of its own beside the pin. The bank is then clocked ahead of the registers that drive its inputs
# by the gate's delay and the gated tree less the buffer's delay, which buys hold time at the bank's
# inputs in the fast corner, where its view asks for 50 ps.
set dbu [$block getDefUnits]
set bank_leads [list]
foreach entry $banks {
  lassign $entry inst original
  set registers [dict create]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "clk" && [$iterm getNet] ne "NULL"} {
      set register [driving_register [$iterm getNet]]
      if {$register eq ""} {
        error "no command register found for [$inst getName]/[[$iterm getMTerm] getName]"
      }
      dict set registers [$register getName] $register
    }
  }

  # Walk up each register's clock through the tree's buffers to a clock gate
  set gates [dict create]
  dict for {name register} $registers {
    set net [[$register findITerm CLK] getNet]
    for {set depth 0} {$depth < 8} {incr depth} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq ""} {
        break
      }
      if {[string match ICG* [[$driver getMaster] getName]]} {
        dict set gates [$driver getName] $driver
        break
      }
      set net [[$driver findITerm A] getNet]
    }
  }
  if {[dict size $gates] != 1} {
    error "[$inst getName]: its command registers sit behind [dict size $gates] clock gates, not one"
  }
  set gate [lindex [dict values $gates] 0]
  set tap [[$gate findITerm CLK] getNet]

  # Put the bank's own clock buffer beside its clock pin, on the gate's clock net
  [$inst findITerm clk] connect $tap
  set pin_box [[$inst findITerm clk] getBBox]
  set side [expr {[$inst getOrient] in {MY R180} ? 1.0 : -1.0}]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu + $side * 1.0}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
  set buffer [insert_buffer -buffer_cell [lindex $sram_clock_buffers end] \
    -load_pins [get_pins "[$inst getName]/clk"] -location [list $x $y] \
    -buffer_name clkbuf_bank -net_name clknet_bank]
  lappend bank_leads [list $inst [get_full_name $buffer] [dict keys $registers]]
  puts "clock tree: [$inst getName] on [$tap getName], ahead of gate [$gate getName]"
}

# Size each bank's clock buffer for the lead that is aimed at in the fast corner
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
foreach entry $bank_leads {
  lassign $entry inst buffer names
  set bank_pin [get_pins "[$inst getName]/clk"]
  set register_pins [get_pins [lmap name $names {string cat $name /CLK}]]
  set best ""
  set slowest ""
  foreach cell $sram_clock_buffers {
    replace_cell [$block findInst $buffer] $cell
    set earliest [tcl::mathfunc::min {*}[lmap pin $register_pins {get_property $pin arrival_min_rise}]]
    set lead_ps [expr {$earliest - [get_property $bank_pin arrival_min_rise]}]
    set earliest_late [tcl::mathfunc::min {*}[lmap pin $register_pins {get_property $pin arrival_max_rise}]]
    set lead_slow_ps [expr {$earliest_late - [get_property $bank_pin arrival_max_rise]}]
    set miss [expr {abs($lead_ps - $sram_clock_lead)}]
    if {$lead_slow_ps <= $sram_clock_lead_slow_max && ($best eq "" || $miss < [lindex $best 1])} {
      set best [list $cell $miss $lead_ps $lead_slow_ps]
    }
    if {$slowest eq "" || $lead_slow_ps < [lindex $slowest 3]} {
      set slowest [list $cell $miss $lead_ps $lead_slow_ps]
    }
  }

  # Take the smallest slow-corner lead where no buffer keeps within the bound
  if {$best eq ""} {
    set best $slowest
  }
  replace_cell [$block findInst $buffer] [lindex $best 0]
  puts [format "clock tree: %s leads by %.1f ps at the fast corner and %.1f ps at the slow one behind %s" \
    [$inst getName] [lindex $best 2] [lindex $best 3] [lindex $best 0]]
}
detailed_placement

# Stitch the scan chains leaf by leaf on the tree as built, so that a flop's scan input is driven from a flop
# on the same leaf wherever the chain allows
source $::env(LAYOUT_FLOW)/scan_stitch.tcl

# Lock the scan flops where the stitch found them. Later legalization would otherwise push flops near a
# quadrant's edge into the next one, out of their chain's region.
set locked 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    $inst setPlacementStatus FIRM
    incr locked
  }
}
puts "scan stitch: $locked scan flops locked in place"
estimate_parasitics -placement
repair_design
detailed_placement

# Time the design with the built tree
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
source $::env(LAYOUT_FLOW)/flow_constraints.tcl
estimate_parasitics -placement
report_clock_latency
report_clock_skew
source $::env(LAYOUT_FLOW)/bank_clock_report.tcl

# Repair setup, then hold with the delay cells
repair_timing -setup -setup_margin $setup_margin_cts
source $::env(LAYOUT_FLOW)/hold_classes.tcl
hold_classes $results/reports/3_cts_hold_before_repair.tsv 0 $results/reports/3_cts_hold_before_repair.rpt
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -hold_missed_only
set_dont_use $hold_cells
detailed_placement
optimize_mirroring
check_placement -verbose

# Report timing behind the tree
estimate_parasitics -placement
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_clock_skew
report_clock_latency
source $::env(LAYOUT_FLOW)/bank_clock_report.tcl
source $::env(LAYOUT_FLOW)/clock_report.tcl
clock_report $results/reports/3_cts_clock_arrivals.txt
report_checks -path_delay max -group_path_count 20 -format end > $results/reports/3_cts_setup_ends.rpt
report_checks -path_delay min -group_path_count 20 -format end > $results/reports/3_cts_hold_ends.rpt
report_design_area

write_db $results/3_cts.odb
write_def $results/3_cts.def
