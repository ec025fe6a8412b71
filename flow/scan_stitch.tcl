# Scan chain stitch by location

set block [ord::get_db_block]
set dbu [$block getDefUnits]
source $results/floorplan_geometry.tcl

# Sort the scan flops into the regions by where they were placed
set flops_total 0
foreach region $scan_regions {
  set flops($region) [list]
}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  # Take the nearest region, since global placement may leave a cell in the notch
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
  lappend flops($home) [list $inst $x $y]
  incr flops_total
}

# Give each region chains in proportion to its flops, at least one each
set chains_left $scan_chains
set remainders [list]
foreach region $scan_regions {
  set share [expr {double($scan_chains) * [llength $flops($region)] / $flops_total}]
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

# Cut each region into vertical strips of equal flop count and run each chain up its strip
set chain 0
set listing [open $results/scan_chains.txt w]
foreach region $scan_regions {
  set sorted [lsort -real -index 1 $flops($region)]
  set total [llength $sorted]
  for {set part 0} {$part < $count($region)} {incr part} {
    set first [expr {$part * $total / $count($region)}]
    set last [expr {($part + 1) * $total / $count($region) - 1}]
    # Run up the west half of the strip and back down the east half, so that both ends of the chain lie
    # near the pins on the south edge and the scan ports meet their functional budget.
    set strip [lrange $sorted $first $last]
    set half [expr {[llength $strip] / 2}]
    set strip [concat [lsort -real -increasing -index 2 [lrange $strip 0 [expr {$half - 1}]]] \
                      [lsort -real -decreasing -index 2 [lrange $strip $half end]]]
    set previous [scan_port_net $block "scan_in\[$chain\]"]
    foreach entry $strip {
      set inst [lindex $entry 0]
      [$inst findITerm SI] connect $previous
      set output [[$inst findITerm QN] getNet]
      if {$output eq "NULL"} {
        set output [odb::dbNet_create $block "scan_[$inst getName]"]
        [$inst findITerm QN] connect $output
      }
      set previous $output
      puts $listing "$chain $region [$inst getName]"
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
    puts "scan stitch: chain $chain in $region, [llength $strip] flops"
    incr chain
  }
}
close $listing
