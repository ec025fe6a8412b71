# Alaotra-CF synthesis

# Take the output folder, constraints, thread count and RTL files from the command line
set out_dir [lindex $argv 0]
set sdc_file [lindex $argv 1]
set threads [lindex $argv 2]
set rtl_files [lrange $argv 3 end]
set_thread_count $threads

# Read the slow corner in three thresholds, the SRAM last
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libs {}
foreach vt {RVT LVT SLVT} {
    lappend libs $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    lappend libs $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    lappend libs $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    lappend libs $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
    lappend libs $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
lappend libs $lib_dir/fakeram_256x64.lib
read_liberty $libs

# Read the layers and cell outlines for the wire estimate
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $lef_dir/fakeram_256x64.lef

# Bar the platform's weak cells, scan flops and spare clock gates
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}

# Bar flops that have no scan twin
set_dont_use {DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx* DLLx*}

# Read the design
read_rtl -top alaotra_cf {*}$rtl_files

# Keep registers as the RTL writes them, in their own polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Keep unit borders for the counts but optimise across them
set_keep_hierarchy -all -across

read_sdc -read_dir /opt/signoff $sdc_file

# Keep the instantiated clock gates
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
puts "keeping [llength $gates] clock gates"
if {[llength $gates]} {
    set_dont_touch $gates
}

synthesize -stages $out_dir/stages

# Write the netlist, the equivalence reference and the reports
write_netlist -flat -paths $out_dir/alaotra_cf.v
write_reference $out_dir/reference.v
write_register_record -flat $out_dir/registers.tsv
report_results > $out_dir/results.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 20 -format end > $out_dir/endpoints.txt
report_checks -path_count 5 > $out_dir/paths.txt
report_cell_usage > $out_dir/cells_by_module.txt
report_cell_usage -flat > $out_dir/cells.txt

# Count cells, flops and thresholds by unit, from the first level of each instance name
set cells_in [dict create]
set flops_in [dict create]
set thresholds [dict create]
set total 0
foreach cell [get_cells -hierarchical *] {
    set name [get_full_name $cell]
    set master [get_property $cell ref_name]
    if {![regexp {^([^./]+)[./]} $name -> unit]} {
        set unit "(top)"
    }
    dict incr cells_in $unit
    if {[string match DFF* $master]} {
        dict incr flops_in $unit
    }
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> vt]} {
        dict incr thresholds $vt
        incr total
    }
}

# Write the counts and the slack estimate
set file [open $out_dir/cells_by_unit.txt w]
puts $file [format "%-24s %8s %8s" unit cells flops]
foreach unit [lsort [dict keys $cells_in]] {
    set flops [expr {[dict exists $flops_in $unit] ? [dict get $flops_in $unit] : 0}]
    puts $file [format "%-24s %8d %8d" $unit [dict get $cells_in $unit] $flops]
}
puts $file [format "%-24s %8d" total [llength [get_cells -hierarchical *]]]
puts $file ""
puts $file [format "%-24s %8s %8s" threshold cells share]
foreach vt {R L SL} {
    set count [expr {[dict exists $thresholds $vt] ? [dict get $thresholds $vt] : 0}]
    puts $file [format "%-24s %8d %7.1f%%" $vt $count [expr {100.0 * $count / max($total, 1)}]]
}
puts $file ""
puts $file "worst setup slack estimate [format %.1f [worst_slack -max]] ps"
close $file
