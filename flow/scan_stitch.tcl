# Scan chain stitch on the built clock tree

set block [ord::get_db_block]
set dbu [$block getDefUnits]
source $results/floorplan_geometry.tcl

# Find the cell that drives a net, or nothing for a port
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Walk up the clock from a leaf to the port, through the tree's buffers and the clock gates
proc clock_path {leaf} {
  set path [list]
  set cell $leaf
  while {$cell ne "" && [llength $path] < 64} {
    set path [linsert $path 0 [$cell getName]]
    set input [expr {[string match ICG* [[$cell getMaster] getName]] ? "CLK" : "A"}]
    set net [[$cell findITerm $input] getNet]
    if {$net eq "NULL"} {
      error "scan stitch: [$cell getName] has no clock input net"
    }
    set cell [net_driver $net]
  }
  return $path
}

# Take each scan flop's leaf, the last buffer or clock gate before its clock pin, and the leaf's path to the port
set flops [list]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set leaf [net_driver [[$inst findITerm CLK] getNet]]
  if {$leaf eq ""} {
    error "scan stitch: [$inst getName] is clocked straight from the port"
  }
  set leaf_name [$leaf getName]
  if {![info exists path($leaf_name)]} {
    set path($leaf_name) [clock_path $leaf]
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  lappend flops [list $inst $x $y $leaf_name]
}

# Count each clock cell's children, to find where the tree first splits into branches
foreach leaf_name [array names path] {
  set cells $path($leaf_name)
  for {set i 0} {$i < [llength $cells] - 1} {incr i} {
    dict set children [lindex $cells $i] [lindex $cells [expr {$i + 1}]] 1
  }
}
foreach leaf_name [array names path] {
  set branch($leaf_name) $leaf_name
  set cells $path($leaf_name)
  for {set i 0} {$i < [llength $cells] - 1} {incr i} {
    if {[dict size [dict get $children [lindex $cells $i]]] > 1} {
      set branch($leaf_name) [lindex $cells [expr {$i + 1}]]
      break
    }
  }
}

# Sort the scan flops into the regions by where they were placed
set flops_total 0
foreach region $scan_regions {
  set region_count($region) 0
}
set table [open $results/scan_flops.txt w]
foreach entry $flops {
  lassign $entry inst x y leaf_name
  # Take the nearest region, since a flop can sit on a quadrant's edge
  set home ""
  set best 0
  foreach region $scan_regions {
    lassign $region_box($region) x1 y1 x2 y2
    set dx [expr {max($x1 - $x, 0, $x - $x2)}]
    set dy [expr {max($y1 - $y, 0, $y - $y2)}]
    set distance [expr {$dx + $dy}]
    if {$home eq "" || $distance < $best} {
      set home $region
      set best $distance
    }
  }
  puts $table [format "%s %.3f %.3f %s %s %s" [$inst getName] $x $y $home $branch($leaf_name) $leaf_name]
  incr region_count($home)
  incr flops_total
}
close $table

# Give each region chains in proportion to its flops, at least one each
set chains_left $scan_chains
set remainders [list]
foreach region $scan_regions {
  set share [expr {double($scan_chains) * $region_count($region) / $flops_total}]
  set count($region) [expr {max(1, int($share))}]
  incr chains_left -$count($region)
  lappend remainders [list $region [expr {$share - int($share)}]]
}
foreach entry [lsort -real -decreasing -index 1 $remainders] {
  if {$chains_left <= 0} {
    break
  }
  incr count([lindex $entry 0])
  incr chains_left -1
}
if {$chains_left < 0} {
  error "scan stitch: more regions than chains"
}

# Hand the chains' regions and scan input pins to the ordering
set chain 0
set table [open $results/scan_chain_ports.txt w]
foreach region $scan_regions {
  for {set part 0} {$part < $count($region)} {incr part} {
    set pin_box [[$block findBTerm "scan_in\[$chain\]"] getBBox]
    puts $table [format "%d %s %.3f %.3f" $chain $region \
      [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]]
    incr chain
  }
}
close $table
puts [exec python3 $::env(LAYOUT_FLOW)/scan_order.py --flops $results/scan_flops.txt \
  --chains $results/scan_chain_ports.txt --out $results/scan_chains.txt]

# Find or make the net of a port
proc scan_port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Take a scan output off the constant that holds it low, through any buffer, and remove what then drives
# nothing
proc free_scan_output {block name} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  while {$net ne "NULL"} {
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0 || [llength [$net getBTerms]] > ($net eq [$bterm getNet] ? 1 : 0)} {
      break
    }
    if {$net eq [$bterm getNet]} {
      $bterm disconnect
    }
    if {$driver eq ""} {
      odb::dbNet_destroy $net
      break
    }
    set master [[$driver getMaster] getName]
    # The port buffer is kept from repair; this one drives the constant that the chain replaces
    $driver setDoNotTouch 0
    if {[string match TIE* $master]} {
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
      break
    }
    if {![string match BUF* $master]} {
      error "$name is driven by [$driver getName] ($master), not by a held constant"
    }
    set upstream [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $upstream
  }
}

# Read the order back and stitch each chain from its scan input to its scan output
set order [dict create]
set listing [open $results/scan_chains.txt r]
while {[gets $listing line] >= 0} {
  lassign $line chain region name
  dict lappend order $chain $name
}
close $listing
if {[dict size $order] != $scan_chains} {
  error "scan stitch: the order holds [dict size $order] chains, not $scan_chains"
}
set stitched 0
dict for {chain names} $order {
  set previous [scan_port_net $block "scan_in\[$chain\]"]
  foreach name $names {
    set inst [$block findInst $name]
    [$inst findITerm SI] connect $previous
    set output [[$inst findITerm QN] getNet]
    if {$output eq "NULL"} {
      set output [odb::dbNet_create $block "scan_$name"]
      [$inst findITerm QN] connect $output
    }
    set previous $output
    incr stitched
  }
  free_scan_output $block "scan_out\[$chain\]"

  # Drive the scan output through a buffer of its own at the pin, as every other port is driven, since the
  # port buffers were placed before the chains existed
  set port [$block findBTerm "scan_out\[$chain\]"]
  set port_net [odb::dbNet_create $block "scan_out_port_$chain"]
  $port connect $port_net
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $port_buffer] "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $port_net
  set pin_box [$port getBBox]
  $buffer setLocation [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] \
    [expr {max([$pin_box yMin], round(([lindex $region_box(corner) 1]) * $dbu))}]
  $buffer setPlacementStatus PLACED
}
if {$stitched != [llength $flops]} {
  error "scan stitch: $stitched of [llength $flops] scan flops stitched"
}
puts "scan stitch: $stitched flops in $scan_chains chains"
