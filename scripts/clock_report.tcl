# Clock arrival report

# Fails on a missed skew or insertion target or a bank latency window that misses (exit 1), and on anything it
# cannot read or time or an SDC that does not carry the latency window as stated (exit 2). CLOCK_BANK_WINDOW="low high" in ps replaces the SDC's window.
# Seen failing on tests/cases/clock_skewed.def (make check-clock-case): 370.9 ps of skew against 60; and, with
# tests/cases/clock_one_sided.sdc, on a pin list given one check's uncertainty alone (make
# check-clock-uncertainty-case).
proc fail {message} {
  puts "clock_report: ERROR: $message"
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
  set platform [need_env PLATFORM_DIR]
  set def_file [need_file [need_env CLOCK_DEF]]
  set sdc_file [need_file [need_env CLOCK_SDC]]
  set corner [need_env CLOCK_CORNER]
  set report_file [need_env CLOCK_REPORT]
  set spef_file ""
  if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
    set spef_file [need_file $::env(CLOCK_SPEF)]
  }
  if {$corner ni {SS FF}} {
    fail "CLOCK_CORNER is $corner, not SS or FF"
  }
  set sram_master fakeram_256x64
  if {[info exists ::env(LAYOUT_THREADS)]} {
    set_thread_count $::env(LAYOUT_THREADS)
  }

  # Targets from the specification's budgets, in ps
  set skew_target 60.0
  set insertion_target 380.0
  set port_window 30.0

  # Read the technology, the cells and the bank macro
  suppress_message STA 1212
  read_lef [need_file $platform/lef/asap7_tech_1x_201209.lef]
  foreach vt {R L SL} {
    read_lef [need_file $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef]
  }
  read_lef [need_file $platform/lef/${sram_master}.lef]

  # Read the one corner's cell views; the bank has a typical view only
  foreach vt {RVT LVT SLVT} {
    foreach {group release} {AO 211120 OA 211120 SIMPLE 211120 INVBUF 220122 SEQ 220123} {
      set found [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${release}.lib*]
      if {[llength $found] != 1} {
        fail "expected one Liberty file for $group $vt $corner, found [llength $found]"
      }
      read_liberty [lindex $found 0]
    }
  }
  read_liberty [need_file $platform/lib/NLDM/${sram_master}.lib]
  read_def $def_file

  # Time the built tree with the functional constraints. Note what each set_clock_uncertainty gives a pin, since a
  # pin's uncertainty replaces the clock's for both checks and a check that it leaves out gets the clock's in some
  # timers and none in others.
  set ::pin_uncertainty [dict create]
  rename set_clock_uncertainty sdc_set_clock_uncertainty
  proc set_clock_uncertainty {args} {
    set checks [list]
    set positional [list]
    for {set index 0} {$index < [llength $args]} {incr index} {
      set arg [lindex $args $index]
      switch -- $arg {
        -setup - -hold { lappend checks [string range $arg 1 end] }
        -rise - -fall {}
        -from - -to - -rise_from - -fall_from - -rise_to - -fall_to { incr index }
        default { lappend positional $arg }
      }
    }
    if {[llength $checks] == 0} {
      set checks {setup hold}
    }
    if {[llength $positional] == 2} {
      foreach object [lindex $positional 1] {
        if {![catch {get_full_name $object} name] && [llength [get_pins -quiet $name]] == 1} {
          foreach check $checks {
            dict set ::pin_uncertainty $name $check [lindex $positional 0]
          }
        }
      }
    }
    uplevel 1 [list sdc_set_clock_uncertainty {*}$args]
  }
  set ::clock_tree_built 1
  source $sdc_file
  rename set_clock_uncertainty {}
  rename sdc_set_clock_uncertainty set_clock_uncertainty
  set_propagated_clock [all_clocks]
  if {$spef_file ne ""} {
    read_spef $spef_file
    set parasitics "SPEF [file tail $spef_file]"
  } else {
    source [need_file $platform/setRC.tcl]
    # Estimate clock wires on M5, as the layout flow does
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set parasitics "estimated from placement"
  }

  # Check that the time unit is the ps that the targets use
  with_output_to_variable units {report_units}
  if {![regexp {time\s+1ps} $units]} {
    fail "time unit is not 1ps: $units"
  }

  # Read an arrival, refusing anything that is not a finite number
  proc arrival {pin property} {
    set value [get_property $pin $property]
    if {![string is double -strict $value] || abs($value) > 1e5} {
      fail "no $property at [get_full_name $pin] (read '$value')"
    }
    return $value
  }

  # Parse the timer's report of the rising clock edge's early and late arrival at a pin or port
  proc reported_arrival {object} {
    with_output_to_variable text [list report_arrival -digits 3 $object]
    if {![regexp {\(clk \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
      fail "report_arrival of [get_full_name $object] not parsed: $text"
    }
    list $early $late
  }

  # Check an arrival against the timer's own report
  proc cross_check {pin early late} {
    lassign [reported_arrival $pin] reported_early reported_late
    if {abs($reported_early - $early) > 0.01 || abs($reported_late - $late) > 0.01} {
      fail "report_arrival of [get_full_name $pin] gives $reported_early:$reported_late, the pin property $early:$late"
    }
  }

  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set die [$block getDieArea]
  set half_width [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
  set half_height [expr {([$die yMin] + [$die yMax]) / 2.0 / $dbu}]

  # Place a pin in the L by its instance's centre
  proc group_of {pin} {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {$inst eq "NULL"} {
      fail "no placed instance for [get_full_name $pin]"
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
    if {$y >= $::half_height} {
      if {$x >= $::half_width} {
        return notch
      }
      return north
    }
    if {$x >= $::half_width} {
      return east
    }
    return corner
  }

  # Sort the register clock pins into SRAMs and flops; clock gates drive a clock and are no sinks
  set clock_port [get_ports clk]
  lassign [reported_arrival $clock_port] port_early port_late
  set sram_pins [list]
  set flop_pins [list]
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set cell [$pin instance]
    if {[get_property $cell ref_name] eq $sram_master} {
      continue
    }
    set drives_clock 0
    foreach out [get_pins -of_objects $cell -filter "direction == output"] {
      if {[sta::is_clock $out]} {
        set drives_clock 1
      }
    }
    if {!$drives_clock} {
      lappend flop_pins $pin
    }
  }
  foreach cell [get_cells -filter "ref_name == $sram_master"] {
    set pin [get_pins -of_objects $cell -filter "lib_pin_name == clk"]
    if {[llength $pin] != 1} {
      fail "no clk pin on [get_full_name $cell]"
    }
    lappend sram_pins $pin
  }
  if {[llength $flop_pins] == 0} {
    fail "no flop clock pins found"
  }
  if {[llength $sram_pins] == 0} {
    fail "no $sram_master clock pins found"
  }

  # Read both arrivals at every sink, counted from the clock port
  set rows [list]
  set sampled 0
  foreach {kind pins} [list sram $sram_pins flop $flop_pins] {
    foreach pin $pins {
      set early [arrival $pin arrival_min_rise]
      set late [arrival $pin arrival_max_rise]
      lappend rows [list $kind [group_of $pin] [get_full_name $pin] \
        [expr {$early - $port_early}] [expr {$late - $port_late}] $pin [get_full_name [$pin instance]]]
    }
  }

  # Compare the earliest and latest sinks, every SRAM and every 50th flop with the timer's report
  set by_late [lsort -real -index 4 $rows]
  set checked [list [lindex $by_late 0] [lindex $by_late end]]
  foreach row $rows {
    if {[lindex $row 0] eq "sram" || [incr sampled] % 50 == 0} {
      lappend checked $row
    }
  }
  foreach row $checked {
    set pin [lindex $row 5]
    cross_check $pin [arrival $pin arrival_min_rise] [arrival $pin arrival_max_rise]
  }

  proc stats {values} {
    set sum 0.0
    foreach value $values {
      set sum [expr {$sum + $value}]
    }
    list [tcl::mathfunc::min {*}$values] [expr {$sum / [llength $values]}] [tcl::mathfunc::max {*}$values]
  }

  # Find the registers at the functional ports
  set scan_ports [get_ports -quiet {clk scan_en scan_in* scan_out*}]
  set inputs [list]
  foreach port [all_inputs] {
    if {[lsearch -exact [lmap p $scan_ports {get_full_name $p}] [get_full_name $port]] < 0} {
      lappend inputs $port
    }
  }
  set outputs [list]
  foreach port [all_outputs] {
    if {[lsearch -exact [lmap p $scan_ports {get_full_name $p}] [get_full_name $port]] < 0} {
      lappend outputs $port
    }
  }
  set port_registers [dict create]
  foreach cell [get_fanout -from $inputs -endpoints_only -only_cells -flat] {
    dict set port_registers [get_full_name $cell] input
  }
  foreach cell [get_fanin -to $outputs -startpoints_only -only_cells -flat] {
    dict set port_registers [get_full_name $cell] output
  }
  if {[dict size $port_registers] == 0} {
    fail "no port registers found"
  }

  # Sort the flops by role: registers that drive a bank's inputs, registers that a bank's outputs reach, and
  # registers at the ports
  set bank_command [dict create]
  set bank_registers [dict create]
  set arm_read [dict create]
  foreach pin $sram_pins {
    set bank_cell [$pin instance]
    set bank_name [get_full_name $bank_cell]
    set inputs [get_pins -of_objects $bank_cell -filter "direction == input && lib_pin_name != clk"]
    set outputs [get_pins -of_objects $bank_cell -filter "direction == output"]
    if {[llength $inputs] == 0 || [llength $outputs] == 0} {
      fail "no data pins on $bank_name"
    }
    set own [list]
    foreach cell [get_fanin -to $inputs -startpoints_only -only_cells -flat] {
      if {[get_property $cell ref_name] ne $sram_master} {
        dict set bank_command [get_full_name $cell] 1
        lappend own [get_full_name $cell]
      }
    }
    if {[llength $own] == 0} {
      fail "no command registers found for $bank_name"
    }
    dict set bank_registers $bank_name $own
    foreach cell [get_fanout -from $outputs -endpoints_only -only_cells -flat] {
      if {[get_property $cell ref_name] ne $sram_master} {
        dict set arm_read [get_full_name $cell] 1
      }
    }
  }

  # Role of each flop, ports first, then bank command and arm read registers
  proc role_of {cell} {
    if {[dict exists $::port_registers $cell]} {
      return port
    }
    if {[dict exists $::bank_command $cell]} {
      return command
    }
    if {[dict exists $::arm_read $cell]} {
      return read
    }
    return other
  }

  # Arrival that a corner is judged by: late at the slow corner, early at the fast one
  set judged_index [expr {$corner eq "SS" ? 4 : 3}]
  set judged_name [expr {$corner eq "SS" ? "late" : "early"}]
  set flop_arrival [dict create]
  foreach row $rows {
    lassign $row kind group name early late pin cell
    if {$kind eq "flop"} {
      dict set flop_arrival $cell [list $early $late $group]
    }
  }

  set out [open $report_file w]
  set summary ""
  if {[info exists ::env(CLOCK_SUMMARY)] && $::env(CLOCK_SUMMARY) ne ""} {
    set summary [open $::env(CLOCK_SUMMARY) w]
  }
  proc say {line} {
    puts $line
    puts $::out $line
    if {$::summary ne ""} {
      puts $::summary $line
    }
  }

  say "clock report of [file tail $def_file] at $corner, parasitics $parasitics"
  say "arrivals in ps from the clk port, late unless named; SRAM internal clock latency taken as 0 ps (none in its view)"
  say ""

  # List every SRAM clock pin with its lead over the earliest of its own command registers
  say "SRAM clock pins, with the earliest arrival at the bank's own command registers and the bank's lead over it"
  say [format "%-44s %-7s %9s %9s %9s %9s %9s %9s" "SRAM clock pin" group early late \
    "cmd early" "lead" "cmd late" "lead"]
  set leads [dict create early {} late {}]
  foreach row [lsort -index 2 -dictionary $rows] {
    lassign $row kind group name early late pin cell
    if {$kind eq "sram"} {
      set command_early [list]
      set command_late [list]
      foreach register [dict get $bank_registers $cell] {
        if {![dict exists $flop_arrival $register]} {
          fail "command register $register of $cell is not among the flop sinks"
        }
        lassign [dict get $flop_arrival $register] register_early register_late
        lappend command_early $register_early
        lappend command_late $register_late
      }
      set first_early [tcl::mathfunc::min {*}$command_early]
      set first_late [tcl::mathfunc::min {*}$command_late]
      dict lappend leads early [expr {$first_early - $early}]
      dict lappend leads late [expr {$first_late - $late}]
      say [format "%-44s %-7s %9.1f %9.1f %9.1f %9.1f %9.1f %9.1f" $name $group $early $late \
        $first_early [expr {$first_early - $early}] $first_late [expr {$first_late - $late}]]
    }
  }
  foreach kind {early late} {
    set values [dict get $leads $kind]
    set under [llength [lmap value $values {expr {$value < 14.0 ? 1 : [continue]}}]]
    say [format "bank lead, %-5s  min %6.1f  max %6.1f ps, %d of %d banks under 14 ps" $kind \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $under [llength $values]]
  }
  say "note: every bank figure rests on the bank's typical-only view, and no SRAM internal clock latency is counted"
  say ""

  # Summarise the flops by region and role at the arrival that this corner is judged by
  say "flops by region and role, $judged_name arrival at $corner (command: drive a bank's inputs; read: reached from\
 a bank's outputs; port: at a functional port)"
  say [format "%-8s %-8s %6s %9s %9s %9s" region role sinks min mean max]
  set by_role [dict create]
  dict for {cell entry} $flop_arrival {
    lassign $entry early late group
    dict lappend by_role "$group [role_of $cell]" [lindex [list $early $late] [expr {$judged_index - 3}]]
  }
  foreach key [lsort [dict keys $by_role]] {
    lassign [stats [dict get $by_role $key]] low mean high
    say [format "%-8s %-8s %6d %9.1f %9.1f %9.1f" {*}$key [llength [dict get $by_role $key]] $low $mean $high]
  }
  set overlap 0
  dict for {cell value} $bank_command {
    if {[dict exists $arm_read $cell] || [dict exists $port_registers $cell]} {
      incr overlap
    }
  }
  say "note: $overlap bank command registers also hold another role and are counted once, ports first"
  say ""

  # Summarise the flops by group
  say [format "%-16s %6s %9s %9s %9s" group sinks min mean max]
  set lates [dict create]
  foreach row $rows {
    lassign $row kind group name early late
    dict lappend lates "$kind $group" $late
  }
  foreach key [lsort [dict keys $lates]] {
    set values [dict get $lates $key]
    lassign [stats $values] low mean high
    say [format "%-16s %6d %9.1f %9.1f %9.1f" $key [llength $values] $low $mean $high]
  }
  if {[dict exists $lates "flop notch"]} {
    say "note: [llength [dict get $lates {flop notch}]] flops lie in the notch quadrant"
  }
  say ""

  # Judge skew over every sink and the insertion delay
  set all_late [lmap row $rows {lindex $row 4}]
  lassign [stats $all_late] low mean high
  set skew [expr {$high - $low}]
  set earliest [lindex $by_late 0 2]
  set latest [lindex $by_late end 2]
  set failed 0
  set verdict [expr {$skew <= $skew_target ? "met" : "MISSED"}]
  if {$verdict ne "met"} {
    set failed 1
  }
  say [format "skew (estimate)   %7.1f ps  target %5.1f  %s  (earliest %s, latest %s)" \
    $skew $skew_target $verdict $earliest $latest]
  set flop_late [lmap row $rows {expr {[lindex $row 0] eq "flop" ? [lindex $row 4] : [continue]}}]
  lassign [stats $flop_late] flop_low flop_mean_late flop_high
  say [format "skew of flops     %7.1f ps  (not judged, SRAM clock pins left out)" [expr {$flop_high - $flop_low}]]
  set verdict [expr {$high <= $insertion_target ? "met" : "MISSED"}]
  if {$verdict ne "met"} {
    set failed 1
  }
  say [format "insertion delay   %7.1f ps  target %5.1f  %s" $high $insertion_target $verdict]
  say ""

  # Find the SRAM internal clock latencies, added to every bank's clock pin, that keep the skew within its target.
  # The skew is the widest of four spreads, flop to flop, bank to bank and the two between them, and only the last
  # two move with the latency, so the latencies that meet it form one range.
  set sram_late [lmap row $rows {expr {[lindex $row 0] eq "sram" ? [lindex $row 4] : [continue]}}]
  lassign [stats $sram_late] sram_low - sram_high
  proc skew_at {latency} {
    expr {max($::flop_high, $::sram_high + $latency) - min($::flop_low, $::sram_low + $latency)}
  }
  set skew_lowest [expr {$flop_high - $sram_low - $skew_target}]
  set skew_highest [expr {$skew_target - $sram_high + $flop_low}]
  if {$flop_high - $flop_low > $skew_target || $sram_high - $sram_low > $skew_target || $skew_lowest > $skew_highest} {
    say [format "SRAM internal clock latency that keeps the skew within %.0f ps: none (estimate)" $skew_target]
  } else {
    say [format "SRAM internal clock latency that keeps the skew within %.0f ps: %.1f to %.1f ps (estimate)" \
      $skew_target $skew_lowest $skew_highest]
  }
  say [format "  from bank clock pins at %.1f to %.1f ps and flops at %.1f to %.1f ps, late arrivals" \
    $sram_low $sram_high $flop_low $flop_high]
  say ""

  # Take the latency window and what the constraints carry of it
  foreach name {bank_latency_window hold_uncertainty setup_uncertainty bank_clock_pins read_clock_pins} {
    if {![info exists ::$name]} {
      fail "the SDC sets no $name"
    }
  }
  proc window_ends {text source} {
    if {[llength $text] != 2 || ![string is double -strict [lindex $text 0]] ||
        ![string is double -strict [lindex $text 1]]} {
      fail "$source is '$text', not two numbers in ps"
    }
    lassign $text low high
    if {$low < 0 || $high < $low} {
      fail "$source is '$text', not 0 <= low <= high"
    }
    list [expr {double($low)}] [expr {double($high)}]
  }
  set carried [lindex [window_ends $bank_latency_window "bank_latency_window in the SDC"] 1]
  if {[info exists ::env(CLOCK_BANK_WINDOW)] && $::env(CLOCK_BANK_WINDOW) ne ""} {
    lassign [window_ends $::env(CLOCK_BANK_WINDOW) CLOCK_BANK_WINDOW] window_low window_high
    set window_source CLOCK_BANK_WINDOW
  } else {
    lassign [window_ends $bank_latency_window "bank_latency_window in the SDC"] window_low window_high
    set window_source "bank_latency_window in the SDC"
  }

  # Check that the SDC's pin lists hold every bank clock pin and every register that a bank's outputs reach
  set carried_banks [lmap pin $bank_clock_pins {get_full_name $pin}]
  foreach pin $sram_pins {
    if {[get_full_name $pin] ni $carried_banks} {
      fail "bank clock pin [get_full_name $pin] is not in the SDC's bank_clock_pins"
    }
  }
  set carried_reads [dict create]
  foreach pin $read_clock_pins {
    dict set carried_reads [get_full_name [$pin instance]] 1
  }
  dict for {cell value} $arm_read {
    if {![dict exists $carried_reads $cell]} {
      fail "read register $cell is not in the SDC's read_clock_pins"
    }
  }

  # Every pin that the SDC gives an uncertainty gets both checks'; the bank clock pins take the clock's setup
  # uncertainty and the read registers' clock pins the clock's hold uncertainty, since the latency gives those checks
  # slack
  dict for {name checks} $::pin_uncertainty {
    foreach check {setup hold} {
      if {![dict exists $checks $check]} {
        fail "the SDC gives $name a [lindex [dict keys $checks] 0] uncertainty alone, which leaves its $check check\
 the clock's in some timers and none in others: give both -setup and -hold"
      }
    }
  }
  foreach {pins check value} [list $bank_clock_pins setup $setup_uncertainty $read_clock_pins hold $hold_uncertainty] {
    foreach pin $pins {
      set name [get_full_name $pin]
      if {![dict exists $::pin_uncertainty $name $check]} {
        fail "the SDC gives $name no $check uncertainty"
      }
      set given [dict get $::pin_uncertainty $name $check]
      if {![string is double -strict $given] || abs($given - $value) > 0.01} {
        fail "$check uncertainty at $name is $given ps, not the clock's $value"
      }
    }
  }

  # Read each path of a full timing report: startpoint, endpoint, clock uncertainty and slack
  proc timed_paths {args} {
    with_output_to_variable text [list report_checks {*}$args -format full -digits 3]
    set paths [list]
    foreach chunk [lrange [split [string map [list "Startpoint: " \x01] $text] \x01] 1 end] {
      set uncertainty 0.0
      regexp {(-?[0-9.]+)\s+-?[0-9.]+\s+clock uncertainty} $chunk -> uncertainty
      if {![regexp {^(\S+)} $chunk -> start] || ![regexp {Endpoint: (\S+)} $chunk -> end] ||
          ![regexp {(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $chunk -> slack]} {
        fail "path report not parsed: [string range $chunk 0 400]"
      }
      lappend paths [list $start $end [expr {abs($uncertainty)}] $slack]
    }
    return $paths
  }

  # Read the worst hold pin of each bank and the uncertainty that its path carries
  set hold_zero ""
  foreach pin $sram_pins {
    set bank_cell [$pin instance]
    set bank_worst ""
    foreach input [get_pins -of_objects $bank_cell -filter "direction == input && lib_pin_name != clk"] {
      set slack [get_property $input slack_min]
      if {![string is double -strict $slack] || abs($slack) > 1e5} {
        continue
      }
      if {$bank_worst eq "" || $slack < [lindex $bank_worst 1]} {
        set bank_worst [list $input $slack]
      }
    }
    if {$bank_worst eq ""} {
      fail "no hold slack at any input of [get_full_name $bank_cell]"
    }
    lassign $bank_worst input slack
    set paths [timed_paths -path_delay min -to $input]
    if {[llength $paths] != 1 || abs([lindex $paths 0 3] - $slack) > 0.01} {
      fail "hold path to [get_full_name $input] does not give its slack of $slack ps"
    }
    set extra [expr {[lindex $paths 0 2] - $hold_uncertainty}]
    if {abs($extra - $carried) > 0.01} {
      fail "hold uncertainty at [get_full_name $pin] is [lindex $paths 0 2] ps, not $hold_uncertainty + $carried"
    }
    if {$hold_zero eq "" || $slack + $extra < $hold_zero} {
      set hold_zero [expr {$slack + $extra}]
      set hold_pin [get_full_name $input]
    }
  }

  # Read the worst path from the banks into each register that they reach
  set read_paths [timed_paths -path_delay max -from $sram_pins -group_path_count 1000000 -endpoint_path_count 1]
  set read_ends [lsort -unique [lmap path $read_paths {lindex $path 1}]]
  if {[llength $read_ends] != [dict size $arm_read]} {
    fail "read setup reached [llength $read_ends] registers, the banks' outputs reach [dict size $arm_read]"
  }
  set read_zero ""
  foreach path $read_paths {
    lassign $path start end uncertainty slack
    set extra [expr {$uncertainty - $setup_uncertainty}]
    if {abs($extra - $carried) > 0.01} {
      fail "setup uncertainty at $end is $uncertainty ps, not $setup_uncertainty + $carried"
    }
    if {$read_zero eq "" || $slack + $extra < $read_zero} {
      set read_zero [expr {$slack + $extra}]
      set read_path "$start to $end"
    }
  }

  # Read the setup into the same registers from every other startpoint, which carries the same uncertainty
  set read_inputs [list]
  foreach pin $read_clock_pins {
    lappend read_inputs {*}[get_pins -of_objects [$pin instance] -filter "direction == input && lib_pin_name != CLK"]
  }
  set other_starts [list]
  foreach start [get_fanin -to $read_inputs -startpoints_only -flat] {
    if {[$start is_top_level_port] || [get_property [$start instance] ref_name] ne $sram_master} {
      lappend other_starts $start
    }
  }
  # A small design may feed its read registers from the banks alone
  set other_paths [list]
  if {[llength $other_starts]} {
    set other_paths [timed_paths -path_delay max -from $other_starts -to $read_inputs]
  }
  if {[llength $other_starts] && [llength $other_paths] != 1} {
    fail "no setup path into the read registers from startpoints other than the banks"
  }
  if {[llength $other_paths]} {
    lassign [lindex $other_paths 0] other_start other_end - other_slack
  }

  # Judge both ends of the window. Every slack here falls by exactly the latency and the skew is convex in it, so
  # the ends bound the whole window.
  set limits [list \
    [list "hold slack into the bank inputs" $hold_zero $hold_pin] \
    [list "setup slack of the read data" $read_zero $read_path]]
  say [format "bank latency window %.1f to %.1f ps, from %s" $window_low $window_high $window_source]
  say [format "  the SDC carries L = %.1f ps: hold uncertainty %.1f ps on %d bank clock pins and setup uncertainty\
 %.1f ps on %d read register clock pins, against the clock's %.1f and %.1f ps" $carried \
    [expr {$hold_uncertainty + $carried}] [llength $bank_clock_pins] [expr {$setup_uncertainty + $carried}] \
    [llength $read_clock_pins] $hold_uncertainty $setup_uncertainty]
  say [format "  and the clock's own %.1f ps of setup uncertainty on the bank clock pins and %.1f ps of hold\
 uncertainty on the read register clock pins" $setup_uncertainty $hold_uncertainty]
  say [format "  so the timer's slacks count L = %.1f ps, and a slack at L is the timer's plus %.1f ps less L" \
    $carried $carried]
  set low_label [format "L = %.1f" $window_low]
  set high_label [format "L = %.1f" $window_high]
  say [format "%-44s %9s %9s %9s  %s" "limit at $corner" $low_label $high_label "widest L" "worst"]
  set missed [list]
  set widest ""
  foreach limit $limits {
    lassign $limit name zero worst
    say [format "  %-42s %9.1f %9.1f %9.1f  %s" $name [expr {$zero - $window_low}] [expr {$zero - $window_high}] \
      $zero $worst]
    foreach latency [list $window_low $window_high] {
      if {$zero - $latency < 0} {
        lappend missed [format "%s %.1f ps at L = %.1f" $name [expr {$zero - $latency}] $latency]
      }
    }
    if {$widest eq "" || $zero < [lindex $widest 0]} {
      set widest [list $zero $name]
    }
  }
  say [format "  %-42s %9.1f %9.1f %9.1f" "skew, at most [format %.0f $skew_target] ps" [skew_at $window_low] \
    [skew_at $window_high] $skew_highest]
  foreach latency [list $window_low $window_high] {
    if {[skew_at $latency] > $skew_target} {
      lappend missed [format "skew %.1f ps at L = %.1f" [skew_at $latency] $latency]
    }
  }
  if {$skew_highest < [lindex $widest 0]} {
    set widest [list $skew_highest skew]
  }
  if {[llength $missed] == 0} {
    say [format "window %.1f to %.1f ps at %s  met" $window_low $window_high $corner]
  } else {
    set failed 1
    say [format "window %.1f to %.1f ps at %s  MISSED  (%s)" $window_low $window_high $corner [join $missed ", "]]
  }
  if {[skew_at 0.0] > $skew_target || [lindex $widest 0] < 0} {
    say [format "widest window at %s  none, since L = 0 already misses" $corner]
  } else {
    say [format "widest window at %s  0 to %.1f ps, set by the %s" $corner {*}$widest]
  }
  if {[llength $other_paths]} {
    say [format "  setup slack into the read registers from other startpoints: worst %.1f ps (%s to %s), with the\
 same %.1f ps of uncertainty, which those paths do not need" $other_slack $other_start $other_end $carried]
  } else {
    say "  no startpoint other than the banks reaches the read registers"
  }
  say "  note: every bank figure rests on the bank's typical-only view and is an estimate"
  say ""

  # Compare the port registers with the mean arrival of the flops, midway between early and late as the port
  # budgets count it
  set middle [dict create]
  foreach row $rows {
    lassign $row kind group name early late pin cell
    if {$kind eq "flop"} {
      dict set middle $cell [expr {($early + $late) / 2.0}]
    }
  }
  lassign [stats [dict values $middle]] low flop_mean high
  set offsets [list]
  dict for {name side} $port_registers {
    if {![dict exists $middle $name]} {
      fail "port register $name has no flop clock pin among the sinks"
    }
    lappend offsets [list $name $side [expr {[dict get $middle $name] - $flop_mean}]]
  }
  set outside 0
  foreach entry $offsets {
    if {abs([lindex $entry 2]) > $port_window} {
      incr outside
    }
  }
  set ranked [lsort -real -decreasing -index 0 [lmap entry $offsets {list [expr {abs([lindex $entry 2])}] {*}$entry}]]
  say [format "port registers    %d, mean flop arrival %.1f ps, %d beyond %.0f ps of it (not judged here)" \
    [dict size $port_registers] $flop_mean $outside $port_window]
  say [format "%-44s %-7s %9s" "furthest port registers" side offset]
  foreach entry [lrange $ranked 0 9] {
    lassign $entry magnitude name side offset
    say [format "%-44s %-7s %+9.1f" $name $side $offset]
  }
  puts $out ""
  puts $out "every port register"
  foreach entry [lsort -index 1 -dictionary $ranked] {
    lassign $entry magnitude name side offset
    puts $out [format "%-44s %-7s %+9.1f" $name $side $offset]
  }

  # Write every sink to the report file only
  puts $out ""
  puts $out "every sink"
  foreach row [lsort -index 2 -dictionary $rows] {
    puts $out [format "%-5s %-7s %-44s %9.1f %9.1f" {*}[lrange $row 0 4]]
  }
  close $out
  if {$summary ne ""} {
    close $summary
  }

} on error {message} {
  fail $message
}

if {$failed} {
  puts "clock_report: FAIL: target missed, see $report_file"
  exit 1
}
puts "clock_report: PASS"
exit 0
