# Clock uncertainty that the timer gives a check at a pin that the SDC names for the other check alone
#
# Reads tests/cases/clock_skewed.def at SS with an SDC (UNCERTAINTY_SDC, tests/cases/clock_one_sided.sdc by default)
# and reports the worst setup path into the bank's inputs and the worst hold path into the read register, in full, so
# that the clock uncertainty line (or its absence) shows what the timer gives each check. Used to compare timers
# (tools/README.rst, Clock uncertainty at a pin); it judges nothing.

proc fail {message} {
  puts "uncertainty_paths: ERROR: $message"
  exit 2
}

if {![info exists ::env(PLATFORM_DIR)]} {
  fail "PLATFORM_DIR is not set"
}
set platform $::env(PLATFORM_DIR)
set here [file dirname [file dirname [file normalize [info script]]]]
set sdc [file join $here tests/cases/clock_one_sided.sdc]
if {[info exists ::env(UNCERTAINTY_SDC)] && $::env(UNCERTAINTY_SDC) ne ""} {
  set sdc $::env(UNCERTAINTY_SDC)
}

suppress_message STA 1212
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
foreach vt {RVT LVT SLVT} {
  foreach {group release} {AO 211120 OA 211120 SIMPLE 211120 INVBUF 220122 SEQ 220123} {
    set found [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_${release}.lib*]
    if {[llength $found] != 1} {
      fail "expected one Liberty file for $group $vt SS, found [llength $found]"
    }
    read_liberty [lindex $found 0]
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_def [file join $here tests/cases/clock_skewed.def]
source $sdc
set_propagated_clock [all_clocks]

puts "setup into the bank's inputs"
report_checks -path_delay max -to [get_pins -of_objects [get_cells u_bank] -filter "direction == input && lib_pin_name != clk"] \
  -format full -digits 3
puts "hold into the read register"
report_checks -path_delay min -to [get_pins -of_objects [get_cells u_read] -filter "direction == input && lib_pin_name != CLK"] \
  -format full -digits 3
