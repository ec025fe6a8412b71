# Stage summary

# Write the slacks and the router's violation count, one figure a line
proc write_stage_summary {path drc_report} {
  set violations 0
  if {$drc_report ne "" && [file exists $drc_report]} {
    set handle [open $drc_report]
    foreach line [split [read $handle] "\n"] {
      if {[string match "violation type:*" $line]} {
        incr violations
      }
    }
    close $handle
  }
  # The timer's own unit is the second
  set summary [open $path w]
  puts $summary "setup_wns_ps [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]]"
  puts $summary "setup_tns_ps [format %.1f [expr {[sta::total_negative_slack_cmd max] * 1e12}]]"
  puts $summary "hold_wns_ps [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]]"
  puts $summary "hold_tns_ps [format %.1f [expr {[sta::total_negative_slack_cmd min] * 1e12}]]"
  if {$drc_report ne ""} {
    puts $summary "router_violations $violations"
  }
  close $summary
}
