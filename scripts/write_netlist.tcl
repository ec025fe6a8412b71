# Netlist and scan flop places from a layout DEF

proc fail {message} {
  puts "write_netlist: ERROR: $message"
  exit 2
}

try {

  # Take the inputs from the environment
  foreach name {PLATFORM_DIR NETLIST_DEF NETLIST_OUT NETLIST_PLACES} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      fail "environment variable $name is not set"
    }
  }
  set platform $::env(PLATFORM_DIR)
  if {![file isfile $::env(NETLIST_DEF)]} {
    fail "missing file $::env(NETLIST_DEF)"
  }

  # Read the technology, the cells and the bank macro
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $platform/lef/fakeram_256x64.lef
  read_def $::env(NETLIST_DEF)

  # Write the netlist without the cells that have no logic
  write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(NETLIST_OUT)

  # List the die and every scan flop's centre, in um
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set die [$block getDieArea]
  set places [open $::env(NETLIST_PLACES) w]
  puts $places [format "die %.3f %.3f %.3f %.3f" [expr {[$die xMin] / double($dbu)}] \
    [expr {[$die yMin] / double($dbu)}] [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
  set count 0
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set box [$inst getBBox]
    puts $places [format "flop %s %.3f %.3f" [$inst getName] \
      [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    incr count
  }
  close $places
  puts "write_netlist: [file tail $::env(NETLIST_OUT)] with $count scan flops"

} on error {message} {
  fail $message
}
exit 0
