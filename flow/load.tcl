# Libraries and design

set platform $::env(PLATFORM_DIR)
set results $::env(LAYOUT_RESULTS)
source $::env(LAYOUT_FLOW)/settings/floorplan.tcl
set_thread_count $::env(LAYOUT_THREADS)
suppress_message STA 1212

# Read the technology, cells and bank macro
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/${sram_master}.lef

# Read slow and fast views; the bank has a typical view only
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
  foreach vt {RVT LVT SLVT} {
    foreach {group release} {AO 211120 OA 211120 SIMPLE 211120 INVBUF 220122 SEQ 220123} {
      read_liberty -corner $corner \
        [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_${release}.lib*]
    }
  }
  read_liberty -corner $corner $platform/lib/NLDM/${sram_master}.lib
}

# Source a hook of the tool folder at a named point of a stage, where one is given
proc stage_hook {name} {
  if {[info exists ::env(LAYOUT_HOOKS)] && [file exists $::env(LAYOUT_HOOKS)/$name.tcl]} {
    puts "hook $name"
    uplevel #0 [list source $::env(LAYOUT_HOOKS)/$name.tcl]
  }
}
