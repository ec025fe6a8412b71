# Metal-only ECO: spare pins reconnected on the released layout

source $::env(LAYOUT_FLOW)/load.tcl
read_db $::env(ECO_BASE)/5_final.odb
set block [ord::get_db_block]
set cell_count [llength [$block getInsts]]

# Find an instance by its netlist name or by the layout's escaped form
proc eco_find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  return $inst
}

proc eco_find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [$::block findNet [string map {[ \\[ ] \\]} $name]]
  }
  return $net
}

# Move one pin to a net, creating the net for a new function, and note both nets as changed
set changed [dict create]
proc eco_connect {inst_name pin net_name} {
  set inst [eco_find_inst $inst_name]
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: $inst_name has no pin $pin"
  }
  set net [eco_find_net $net_name]
  if {$net eq "NULL"} {
    if {![string match eco_* $net_name]} {
      error "eco: no net $net_name"
    }
    set net [odb::dbNet_create $::block $net_name]
  }
  set old [$iterm getNet]

  # Spare gates and their tie nets are held from repair; lift that for the move and set it again after
  set held_inst [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  if {$old ne "NULL"} {
    dict set ::changed [$old getName] $old
    set held_net [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $held_net
  }
  $iterm connect $net
  $inst setDoNotTouch $held_inst
  dict set ::changed [$net getName] $net
  puts "eco: [$inst getName]/$pin [expr {$old eq "NULL" ? "(open)" : [$old getName]}] -> [$net getName]"
}

source $::env(ECO_BIND)

# Take the wires off every changed net; every other net keeps its wiring
set changed_file [open $results/eco_changed_nets.txt w]
dict for {name net} $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts $changed_file $name
}
close $changed_file

# Hold the cell count; a metal-only change adds and removes nothing
if {[llength [$block getInsts]] != $cell_count} {
  error "eco: the cell count changed"
}
puts "eco: [dict size $changed] changed nets, [llength $eco_new_nets] of them new, $cell_count cells as released"
write_def $results/eco_edit.def
