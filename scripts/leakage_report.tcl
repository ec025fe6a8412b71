# Leakage and threshold shares of a layout at the typical corner

proc fail {message} {
  puts "leakage_report: ERROR: $message"
  exit 2
}

foreach name {PLATFORM_DIR LEAKAGE_DEF LEAKAGE_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "environment variable $name is not set"
  }
}
set platform $::env(PLATFORM_DIR)
if {![file isfile $::env(LEAKAGE_DEF)]} {
  fail "missing file $::env(LEAKAGE_DEF)"
}

# Read the technology, cells and bank macro, with the cells' typical views
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
foreach vt {RVT LVT SLVT} {
  foreach {group release} {AO 211120 OA 211120 SIMPLE 211120 INVBUF 220122 SEQ 220123} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_${release}.lib*]
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_def $::env(LEAKAGE_DEF)

# Sum each standard cell's leakage by threshold, leaving out taps, fill and the banks
set total 0.0
foreach vt {R L SL} {
  set leakage($vt) 0.0
  set count($vt) 0
}
foreach inst [get_cells *] {
  set cell [get_property $inst ref_name]
  if {![regexp {_ASAP7_75t_(R|L|SL)$} $cell -> vt] || [regexp {^(TAPCELL|FILLER|DECAP)} $cell]} {
    continue
  }
  set power [sta::instance_power $inst [sta::cmd_scene]]
  set watts [lindex $power 2]
  set leakage($vt) [expr {$leakage($vt) + $watts}]
  set total [expr {$total + $watts}]
  incr count($vt)
}
set out [open $::env(LEAKAGE_OUT) w]
puts $out [format "leakage_mw %.4f" [expr {$total * 1e3}]]
foreach vt {R L SL} {
  puts $out [format "leakage_%svt_mw %.4f" [string tolower $vt] [expr {$leakage($vt) * 1e3}]]
  puts $out [format "cells_%svt %d" [string tolower $vt] $count($vt)]
}
close $out
puts "leakage_report: [format %.4f [expr {$total * 1e3}]] mW of standard-cell leakage at TT"
