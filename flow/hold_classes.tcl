# Hold paths by class

# Write every hold path under a slack bound, a line each with its class, and print the count and worst slack of
# each class. Classes: scan input (SI pin), bank input (an SRAM pin), input port (from a port), output port and
# the rest, taken in that order.
proc hold_classes {file slack_bound {detail ""}} {
  set classes {scan_input bank_input input_port output_port other}
  foreach class $classes {
    set count($class) 0
    set worst($class) ""
  }
  set out [open $file w]
  puts $out "class\tslack_ps\tstartpoint\tendpoint"
  foreach path [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 \
                  -slack_max $slack_bound] {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    set slack [get_property $path slack]
    set end_name [get_full_name $end]
    if {[get_property $end is_port]} {
      set class output_port
    } elseif {[get_property $end lib_pin_name] eq "SI"} {
      set class scan_input
    } elseif {[get_property [get_cells -of_objects $end] ref_name] eq $::sram_master} {
      set class bank_input
    } elseif {[get_property $start is_port]} {
      set class input_port
    } else {
      set class other
    }
    incr count($class)
    if {$worst($class) eq "" || $slack < [lindex $worst($class) 0]} {
      set worst($class) [list $slack [get_full_name $start] $end_name]
    }
    puts $out [format "%s\t%.2f\t%s\t%s" $class $slack [get_full_name $start] $end_name]
  }
  close $out
  if {$detail ne ""} {
    file delete $detail
  }
  foreach class $classes {
    if {$detail ne "" && $count($class) > 0} {
      lassign $worst($class) slack start end
      set pin_or_port [expr {[llength [get_ports -quiet $end]] ? [get_ports $end] : [get_pins $end]}]
      set from [expr {[llength [get_ports -quiet $start]] ? [get_ports $start] : [get_pins $start]}]
      puts "worst $class path in $detail"
      report_checks -path_delay min -from $from -to $pin_or_port -fields {slew cap} -digits 1 >> $detail
    }
    if {$count($class) == 0} {
      puts [format "hold class %-12s 0 endpoints under %.1f ps" $class $slack_bound]
    } else {
      lassign $worst($class) slack start end
      puts [format "hold class %-12s %d endpoints under %.1f ps, worst %.1f ps from %s to %s" \
        $class $count($class) $slack_bound $slack $start $end]
    }
  }
}
