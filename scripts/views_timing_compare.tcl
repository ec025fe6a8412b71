# Port timing of the netlist or the timing model

proc fail {message} {
  puts "views_timing: ERROR: $message"
  exit 2
}

foreach name {PLATFORM_DIR VIEWS_DIR VIEW_TOP VIEW_CORNER VIEW_KIND COMPARE_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "environment variable $name is not set"
  }
}
set platform $::env(PLATFORM_DIR)
set views $::env(VIEWS_DIR)
set top $::env(VIEW_TOP)
set corner $::env(VIEW_CORNER)
set kind $::env(VIEW_KIND)
set out $::env(COMPARE_DIR)
if {$kind ni {netlist model model_derated}} {
  fail "VIEW_KIND must be netlist, model or model_derated, not $kind"
}
set_thread_count 4
file mkdir $out

# Read this corner's cell views alone, as the views were written
foreach vt {RVT LVT SLVT} {
  foreach {group release} {AO 211120 OA 211120 SIMPLE 211120 INVBUF 220122 SEQ 220123} {
    set files [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${release}.lib*]
    if {[llength $files] != 1} {
      fail "no single $group $vt view at $corner"
    }
    read_liberty [lindex $files 0]
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib

# Take the port list from the netlist's header
set handle [open $views/$top.v]
set header [read $handle 200000]
close $handle
set declarations [regexp -all -inline -line {^\s*(input|output)\s*(\[\d+:\d+\])?\s*(\w+);} $header]
if {[llength $declarations] == 0} {
  fail "no port declarations in $views/$top.v"
}
set ports {}
foreach {line direction range name} $declarations {
  lappend ports [list $direction $range $name]
}
puts "views_timing: [llength $ports] port declarations in $top.v"

# Load the routed netlist with its parasitics, or the model in a wrapper whose ports meet the block's pins
if {$kind eq "netlist"} {
  read_verilog $views/$top.v
  link_design $top
  read_spef $views/$top.spef
  report_parasitic_annotation
  set design $top
} else {
  read_liberty $views/${top}_$corner.lib
  set design ${top}_wrapper
  set wrapper $out/${design}.v
  set handle [open $wrapper w]
  puts $handle "module $design ([join [lmap port $ports { lindex $port 2 }] {, }]);"
  foreach port $ports {
    lassign $port direction range name
    puts $handle "  $direction $range $name;"
  }
  puts $handle "  $top u_block ([join [lmap port $ports { format ".%s(%s)" [lindex $port 2] [lindex $port 2] }] {, }]);"
  puts $handle "endmodule"
  close $handle
  read_verilog $wrapper
  link_design $design
}

# Write the port constraints: the views' constraints, with each budget taken from the clock edge at the clk pin
# in place of the mean register arrival, so that the model, which has no registers, gets the same figures
set handle [open $views/sdc/func.sdc]
set func [read $handle]
close $handle
set handle [open $views/sdc/common.sdc]
set common [read $handle]
close $handle
if {[regsub -all {\{\*\}\$outside} $func {-clock clk} func] == 0} {
  fail "no port budgets in $views/sdc/func.sdc"
}
set kept {}
foreach line [split $common \n] {
  if {[string match "source /opt/signoff/*" $line] || [string match "set outside *" $line]} continue
  if {$kind eq "model" && [string match "set_timing_derate *" $line]} continue
  lappend kept $line
}
regsub {source \[file join [^\n]*common\.sdc\]} $func [string map {\\ \\\\ & \\&} [join $kept \n]] func
set sdc $out/ports_${kind}.sdc
set handle [open $sdc w]
puts -nonewline $handle $func
close $handle

# Time with the propagated clock and scan_en held low, as the views were written
set ::clock_tree_built 1
if {[info exists ::env(SCAN_EN_FREE)]} {
  unset ::env(SCAN_EN_FREE)
}
read_sdc $sdc
report_worst_slack -max
report_worst_slack -min
report_clock_min_period

# Write the setup and hold slack of every port bit
set table $out/slack_${corner}_${kind}.tsv
set handle [open $table w]
puts $handle "port\tdirection\tslack_max\tslack_min"
set count 0
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name eq "clk"} continue
  set direction [get_property $port direction]
  set slack_max [get_property $port slack_max]
  set slack_min [get_property $port slack_min]
  puts $handle "$name\t$direction\t$slack_max\t$slack_min"
  incr count
}
close $handle
puts "views_timing: $count ports written to $table"

# Count the port paths that start or end at a bank, whose view is typical only
set data_inputs [all_inputs -no_clocks]
set banks [get_cells -quiet -filter "ref_name == fakeram_256x64"]
if {[llength $banks] > 0} {
  set into [find_timing_paths -from $data_inputs -to [get_pins -of_objects $banks -filter "direction == input"] \
    -path_delay min_max]
  set out_of [find_timing_paths -from $banks -to [all_outputs] -path_delay min_max]
  puts "views_timing: [llength $banks] banks, [llength $into] paths from inputs into them, [llength $out_of] from them to outputs"
}

# Report the worst port paths of each check
report_checks -path_delay max -from $data_inputs -format full_clock_expanded -digits 2
report_checks -path_delay min -from $data_inputs -format full_clock_expanded -digits 2
report_checks -path_delay max -to [all_outputs] -format full_clock_expanded -digits 2
report_checks -path_delay min -to [all_outputs] -format full_clock_expanded -digits 2
puts "views_timing: done"
