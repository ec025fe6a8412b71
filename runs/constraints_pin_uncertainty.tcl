# Slacks of the checks that the pin uncertainties of constraints/common.sdc touch, on a final layout at one corner
#
# Run record script of runs/constraints_pin_uncertainty.rst, not part of the build. It reads the final DEF and SPEF
# (PIN_DEF, PIN_SPEF), one corner's views (PIN_CORNER, SS or FF) and an SDC (PIN_SDC), and prints the worst setup and
# hold slack into the bank inputs and into the arm read registers, with the worst setup path into a bank and the worst
# hold path into a read register in full. Run it in OpenROAD, the timer that sign-off runs:
#   PLATFORM_DIR=... PIN_DEF=build/layout/5_final.def PIN_SPEF=build/layout/5_final.spef PIN_CORNER=SS \
#     PIN_SDC=constraints/func.sdc openroad -no_init -exit runs/constraints_pin_uncertainty.tcl

proc fail {message} {
  puts "constraints_pin_uncertainty: ERROR: $message"
  exit 2
}
foreach name {PLATFORM_DIR PIN_DEF PIN_SPEF PIN_CORNER PIN_SDC} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "environment variable $name is not set"
  }
}
set platform $::env(PLATFORM_DIR)
set corner $::env(PIN_CORNER)
suppress_message STA 1212
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
foreach vt {RVT LVT SLVT} {
  foreach {group release} {AO 211120 OA 211120 SIMPLE 211120 INVBUF 220122 SEQ 220123} {
    set found [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${release}.lib*]
    if {[llength $found] != 1} {
      fail "expected one Liberty file for $group $vt $corner, found [llength $found]"
    }
    read_liberty [lindex $found 0]
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_def $::env(PIN_DEF)
set ::clock_tree_built 1
source $::env(PIN_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(PIN_SPEF)

set banks [get_cells -hierarchical -filter "ref_name == fakeram_256x64"]
set bank_inputs [get_pins -of_objects $banks -filter "direction == input && lib_pin_name != clk"]
set reads [get_cells {u_xbar.g_arm*.u_chain.rd_data*}]
set read_inputs [get_pins -of_objects $reads -filter "direction == input && lib_pin_name != CLK"]
if {[llength $banks] != 32 || [llength $reads] != 512} {
  fail "found [llength $banks] banks and [llength $reads] read registers, not 32 and 512"
}
foreach {label delay pins} [list "setup into bank inputs" max $bank_inputs "hold into bank inputs" min $bank_inputs \
    "setup into read registers" max $read_inputs "hold into read registers" min $read_inputs] {
  set path [find_timing_paths -path_delay $delay -to $pins]
  if {$path eq ""} {
    fail "no path for $label"
  }
  puts [format "RESULT %s %s: worst slack %.1f ps at %s" $corner $label [get_property $path slack] \
    [get_full_name [get_property $path endpoint]]]
}
report_checks -path_delay max -to $bank_inputs -format full -digits 3
report_checks -path_delay min -to $read_inputs -format full -digits 3
