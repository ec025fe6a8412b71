# Spare cell clusters

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]

# List the rows, what is fixed, the flops and a cluster's cells for the site search
set listing [open $results/spare_sites_input.txt w]
set site [[lindex [$block getRows] 0] getSite]
puts $listing "site [$site getWidth] [$site getHeight]"
foreach row [$block getRows] {
  set box [$row getBBox]
  puts $listing "row [$box xMin] [$box yMin] [$box xMax] [$row getOrient]"
}
set halo_x [expr {round($macro_row_halo_x * $dbu)}]
set halo_y [expr {round($macro_row_halo_y * $dbu)}]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    puts $listing "block [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
[expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]"
  } elseif {[$inst isFixed]} {
    puts $listing "block [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    puts $listing [format "flop %.3f %.3f" [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
      [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  }
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft] && [$blockage getMaxDensity] == 0} {
    set box [$blockage getBBox]
    puts $listing "block [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}
foreach {kind master count} [concat $spare_cluster_mix [list tielo $spare_tie_cell $spare_ties]] {
  set lib_master [$db findMaster $master]
  if {$lib_master eq "NULL"} {
    error "spares: no cell $master"
  }
  puts $listing "cell $kind $master [$lib_master getWidth] $count"
}
close $listing

# Find the cluster centres that cover every flop, and free sites around each
puts [exec python3 $::env(LAYOUT_FLOW)/spare_sites.py --input $results/spare_sites_input.txt \
  --output $results/spare_sites.txt --dbu $dbu --radius $spare_cover_radius --grid $spare_grid]

# Create the cells where the search put them, held so that no later placement moves them
set clock_net [[$block findBTerm clk] getNet]
# Take scan_en behind its port buffer, since the shift mode times it as a switching input
set scan_enable NULL
foreach iterm [[[$block findBTerm scan_en] getNet] getITerms] {
  set port_buffer_inst [$iterm getInst]
  if {[$iterm isInputSignal] && [string match BUF* [[$port_buffer_inst getMaster] getName]]} {
    set scan_enable [[$port_buffer_inst findITerm Y] getNet]
  }
}
if {$scan_enable eq "NULL"} {
  error "spares: scan_en has no port buffer"
}
set spare_cells [dict create]
set listing [open $results/spare_sites.txt r]
while {[gets $listing line] >= 0} {
  lassign $line kind name master x y orient
  if {$kind ne "cell"} {
    continue
  }
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  regexp {^spare_c(\d+)_} $name -> cluster
  dict lappend spare_cells $cluster $inst
}
close $listing

# Tie every spare input low, spreading each cluster's inputs over its tie cells
set created 0
dict for {cluster insts} $spare_cells {
  set ties [list]
  foreach inst $insts {
    if {[[$inst getMaster] getName] eq $spare_tie_cell} {
      set net [odb::dbNet_create $block "spare_c${cluster}_tie_[llength $ties]"]
      [$inst findITerm L] connect $net
      lappend ties $net
    }
  }
  set next 0
  foreach inst $insts {
    set master [$inst getMaster]
    if {[$master getName] eq $spare_tie_cell} {
      $inst setDoNotTouch 1
      continue
    }
    if {[string match SDFH* [$master getName]]} {
      # Spare flops take the clock and scan_en, and the stitch puts them into the chains
      [$inst findITerm CLK] connect $clock_net
      [$inst findITerm SE] connect $scan_enable
      [$inst findITerm D] connect [lindex $ties [expr {$next % [llength $ties]}]]
      incr next
    } else {
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
          [$inst findITerm [$mterm getName]] connect [lindex $ties [expr {$next % [llength $ties]}]]
          incr next
        }
      }
      $inst setDoNotTouch 1
    }
    incr created
  }
  foreach net $ties {
    $net setDoNotTouch 1
  }
}
puts "spares: $created spare cells in [dict size $spare_cells] clusters"
