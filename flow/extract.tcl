# Extraction of a routed layout

set platform $::env(PLATFORM_DIR)
source $::env(LAYOUT_FLOW)/settings/floorplan.tcl

# Read the technology, cells and bank macro, then the layout
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/${sram_master}.lef
read_def $::env(EXTRACT_DEF)

# Set the platform's via resistances, which the technology LEF lacks. Its values are in Liberty units, so one cell
# view is read first.
read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib*]
source $platform/setRC.tcl

# Extract with the rules' only model
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
