# Bank clock lead over the command registers

# Early arrivals come from the fast corner and late ones from the slow corner.
set lead_file [open $results/reports/bank_clock_lead.txt w]
puts $lead_file "bank arrival bank_clock_ps registers_min_ps registers_max_ps lead_ps"
foreach bank_inst [get_cells -hierarchical -filter "ref_name == $sram_master"] {
  regexp $bank_name_pattern [get_full_name $bank_inst] -> bank
  set register_pins [list]
  foreach pin [get_pins -of_objects $bank_inst -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] eq "clk"} {
      set clock_pin $pin
      continue
    }
    foreach start [get_fanin -to $pin -startpoints_only -only_cells] {
      set clock [get_pins -quiet [get_full_name $start]/CLK]
      if {$clock ne ""} {
        lappend register_pins [get_full_name $clock]
      }
    }
  }
  foreach {label property} {early arrival_min_rise late arrival_max_rise} {
    set bank_arrival [get_property $clock_pin $property]
    set arrivals [list]
    foreach pin [lsort -unique $register_pins] {
      lappend arrivals [get_property [get_pins $pin] $property]
    }
    set arrivals [lsort -real $arrivals]
    puts $lead_file [format "%d %s %.1f %.1f %.1f %.1f" $bank $label $bank_arrival \
      [lindex $arrivals 0] [lindex $arrivals end] [expr {[lindex $arrivals 0] - $bank_arrival}]]
  }
}
close $lead_file
