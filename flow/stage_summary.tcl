# Stage summary

# Write the figures that the stage gate reads, one a line. Call it after the stage's last write, because it reads
# the constraints again and leaves the timer with sign-off's functional mode.
proc write_stage_summary {path drc_report} {
  file delete $path
  regsub {_summary\.txt$} $path "" base
  set figures [list]

  # Record the slacks; the timer's own unit is the second
  lappend figures setup_wns_ps [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]]
  lappend figures setup_tns_ps [format %.1f [expr {[sta::total_negative_slack_cmd max] * 1e12}]]
  lappend figures hold_wns_ps [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]]
  lappend figures hold_tns_ps [format %.1f [expr {[sta::total_negative_slack_cmd min] * 1e12}]]

  # Count the router's violations; its report is empty on a clean route, but it must exist
  if {![file readable $drc_report]} {
    error "no router violation report at $drc_report"
  }
  set violations 0
  set handle [open $drc_report]
  foreach line [split [read $handle] "\n"] {
    if {[string match "violation type:*" $line]} {
      incr violations
    }
  }
  close $handle
  lappend figures router_violations $violations

  # Count opens, unrouted nets, dead ends, rings and joints in the wiring
  lappend figures wiring_faults [check_wiring]

  # Count placement faults, those that involve a macro apart
  set placement_report ${base}_placement.json
  file delete $placement_report
  set placement_failed [catch {check_placement -verbose -report_file_name $placement_report} message]
  set macro_faults 0
  set cell_faults 0
  if {[file exists $placement_report]} {
    set handle [open $placement_report]
    set text [read $handle]
    close $handle
    set block [ord::get_db_block]
    foreach violation [lrange [split [string map [list "\{\"shape\"" \x01] $text] \x01] 1 end] {
      set on_macro 0
      foreach {match name} [regexp -all -inline {"type": "inst", "name": "((?:[^"\\]|\\.)*)"} $violation] {
        set inst [$block findInst [string map [list "\\\\" "\\" "\\\"" "\""] $name]]
        if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
          set on_macro 1
        }
      }
      if {$on_macro} {
        incr macro_faults
      } else {
        incr cell_faults
      }
    }
  }
  if {$placement_failed && $macro_faults + $cell_faults == 0} {
    error "the placement check failed without a readable report: $message"
  }
  lappend figures macro_placement_faults $macro_faults
  lappend figures cell_placement_faults $cell_faults

  # Count cell and macro supply pins that are not on their rail
  set supply_pins 0
  set unconnected 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} {
        continue
      }
      incr supply_pins
      set net [$iterm getNet]
      set rail [expr {$type eq "POWER" ? "VDD" : "VSS"}]
      if {$net eq "NULL" || [$net getName] ne $rail} {
        incr unconnected
      }
    }
  }
  if {$supply_pins == 0} {
    error "the design has no supply pins to check"
  }
  lappend figures unconnected_supply_pins $unconnected

  # Read the constraints again as sign-off's functional mode has them, with scan_en held low, and count the
  # timer's warnings that an object was not found or a constraint applies to nothing
  set constraint_log ${base}_constraints.log
  set scan_en_free [expr {[info exists ::env(SCAN_EN_FREE)] ? $::env(SCAN_EN_FREE) : 0}]
  set ::env(SCAN_EN_FREE) 0
  utl::teeFileBegin $constraint_log
  set read_failed [catch {
    uplevel #0 [list read_sdc $::env(LAYOUT_SDC)]
    uplevel #0 [list source $::env(LAYOUT_FLOW)/flow_constraints.tcl]
  } message]
  utl::teeFileEnd
  set ::env(SCAN_EN_FREE) $scan_en_free
  if {$read_failed} {
    error "the constraints could not be read again: $message"
  }
  set unmatched 0
  set handle [open $constraint_log]
  foreach line [split [read $handle] "\n"] {
    if {[regexp -nocase {not found|does nothing|keeps nothing|matches nothing|no clock} $line]} {
      incr unmatched
    }
  }
  close $handle
  lappend figures unmatched_constraint_warnings $unmatched

  # Count the endpoints that no check reaches under those constraints
  set endpoint_report ${base}_unconstrained.rpt
  check_setup -unconstrained_endpoints -verbose > $endpoint_report
  set handle [open $endpoint_report]
  set text [read $handle]
  close $handle
  set listed [regexp -all -line {^  \S} $text]
  if {[regexp {There (?:is|are) (\d+) unconstrained endpoint} $text -> unconstrained]} {
    if {$unconstrained != $listed} {
      error "$endpoint_report gives $unconstrained unconstrained endpoints but lists $listed"
    }
  } elseif {$listed > 0} {
    error "$endpoint_report lists endpoints without their count"
  } else {
    set unconstrained 0
  }
  lappend figures unconstrained_endpoints $unconstrained

  # Write the summary last, so that a failed check leaves none
  set summary [open $path w]
  foreach {name value} $figures {
    puts $summary "$name $value"
  }
  close $summary
  puts "stage summary [file tail $path]: $figures"
}
