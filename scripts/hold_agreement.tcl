# Hold slack of every endpoint at FF

# Fails (exit 2) on a missing input, on a slack that is not a number and on a layout without hold ends.
proc fail {message} {
  puts "hold_agreement: ERROR: $message"
  exit 2
}

proc need_env {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "environment variable $name is not set"
  }
  return $::env($name)
}

proc need_file {path} {
  if {![file isfile $path]} {
    fail "missing file $path"
  }
  return $path
}

# Turn any error of the run into a failure of its own
try {

  # Take the inputs from the environment
  need_file [need_env PLATFORM_DIR]/setRC.tcl
  set flow [need_env LAYOUT_FLOW]
  foreach script {load.tcl flow_constraints.tcl parasitics.tcl settings/floorplan.tcl} {
    need_file $flow/$script
  }
  set layouts [list]
  foreach name {HOLD_DB HOLD_DEF} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
      lappend layouts $name [need_file $::env($name)]
    }
  }
  if {[llength $layouts] != 2} {
    fail "set exactly one of HOLD_DB and HOLD_DEF"
  }
  lassign $layouts layout_kind layout
  set spef_file [need_file [need_env HOLD_SPEF]]
  set sdc_file [need_file [need_env HOLD_SDC]]
  set out_file [need_env HOLD_OUT]
  if {![file isdirectory [file dirname $out_file]]} {
    fail "missing folder [file dirname $out_file]"
  }

  # Load both corners as every stage of the flow does, with its thread count unless one is given
  set ::env(LAYOUT_RESULTS) [file dirname [file normalize $out_file]]
  if {![info exists ::env(LAYOUT_THREADS)] || $::env(LAYOUT_THREADS) eq ""} {
    set ::env(LAYOUT_THREADS) 4
  }
  source $flow/load.tcl
  if {$layout_kind eq "HOLD_DB"} {
    read_db $layout
  } else {
    read_def $layout
  }
  puts "hold_agreement: layout [file tail $layout]"

  # Read the constraints with the flow's own additions, scan_en left free as the flow runs
  if {![info exists ::env(SCAN_EN_FREE)]} {
    set ::env(SCAN_EN_FREE) 1
  }
  set ::clock_tree_built 1
  read_sdc $sdc_file
  set_propagated_clock [all_clocks]
  source $flow/flow_constraints.tcl
  source $flow/parasitics.tcl

  # Annotate each corner with the extracted wires, and read the constraints again as the flow's stages do
  set ::env(LAYOUT_SDC) $sdc_file
  read_extracted $spef_file
  puts "hold_agreement: parasitics [file tail $spef_file] at both corners"

  # Write the worst hold path of each endpoint at the fast corner
  set ends [sta::find_timing_paths -path_delay min -group_path_count 100000000 -corner fast]
  if {[llength $ends] == 0} {
    fail "no hold ends at the fast corner"
  }
  set handle [open $out_file w]
  puts $handle "endpoint\tslack_ns"
  set worst 1.0
  foreach end $ends {
    set name [get_full_name [$end pin]]
    set slack [$end slack]
    if {$name eq "" || ![string is double -strict $slack] || abs($slack) > 1e-6} {
      close $handle
      file delete $out_file
      fail "unreadable hold slack '$slack' at '$name'"
    }
    puts $handle "$name\t[format %.6f [expr {$slack * 1e9}]]"
    set worst [expr {min($worst, $slack)}]
  }
  close $handle
  puts [format "hold_agreement: %d hold ends, worst %.3f ps, written to %s" [llength $ends] [expr {$worst * 1e12}] \
    $out_file]

} on error {message} {
  fail $message
}
