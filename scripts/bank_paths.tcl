# Bank read and write paths of a layout, at the slow and fast corners

foreach name {PLATFORM_DIR BANK_DEF BANK_SPEF BANK_SDC} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "bank_paths: ERROR: environment variable $name is not set"
    exit 2
  }
}
set ::env(LAYOUT_RESULTS) [file dirname $::env(BANK_DEF)]
set ::env(LAYOUT_FLOW) [file normalize [file join [file dirname [info script]] .. flow]]
if {![info exists ::env(LAYOUT_THREADS)]} {
  set ::env(LAYOUT_THREADS) 4
}
source $::env(LAYOUT_FLOW)/load.tcl
read_def $::env(BANK_DEF)
set ::clock_tree_built 1
read_sdc $::env(BANK_SDC)
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(BANK_SPEF)
}

# Read path: from each bank's clock pin through its read data to the arm read registers
set banks [get_cells -filter "ref_name == fakeram_256x64" *]
set worst_read ""
set worst_write ""
set worst_hold ""
foreach bank $banks {
  set name [get_full_name $bank]
  set read_path [find_timing_paths -path_delay max -from [get_pins $name/clk]]
  set write_path [find_timing_paths -path_delay max -to [get_pins -filter "direction == input" $name/*]]
  set hold_path [find_timing_paths -path_delay min -to [get_pins -filter "direction == input" $name/*]]
  foreach {kind path} [list read $read_path write $write_path hold $hold_path] {
    if {$path eq ""} {
      continue
    }
    set slack [expr {[get_property $path slack] + 0.0}]
    set var worst_$kind
    if {[set $var] eq "" || $slack < [lindex [set $var] 0]} {
      set $var [list $slack $name]
    }
  }
}
foreach kind {read write hold} {
  set var worst_$kind
  puts [format "bank_paths: worst %s slack %.1f ps at %s" $kind [lindex [set $var] 0] [lindex [set $var] 1]]
}
