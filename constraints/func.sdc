# Alaotra-CF functional mode

# Clock clk at 1.4 GHz
create_clock -name clk -period 714 [get_ports clk]
set setup_uncertainty 20
set hold_uncertainty 8
set_clock_uncertainty -setup $setup_uncertainty [get_clocks clk]
set_clock_uncertainty -hold $hold_uncertainty [get_clocks clk]

# Leave scan_en free where the layout flow asks (SCAN_EN_FREE=1), so that shift paths get hold repair
if {![info exists ::env(SCAN_EN_FREE)] || !$::env(SCAN_EN_FREE)} {
    # Scan is off in functional mode, so scan_en is held low and the scan muxes and clock gate test pins pass data.
    set_case_analysis 0 [get_ports scan_en]
}

source [file join [file dirname [info script]] common.sdc]

# Probe stream from the memory streamer
set_input_delay {*}$outside -max 320 [get_ports {probe_valid probe_data* probe_keep* probe_last probe_tag*}]
set_input_delay {*}$outside -min 0 [get_ports {probe_valid probe_data* probe_keep* probe_last probe_tag*}]
set_output_delay {*}$outside -max 320 [get_ports probe_ready]
set_output_delay {*}$outside -min 0 [get_ports probe_ready]

# Build stream from the memory streamer
set_input_delay {*}$outside -max 320 [get_ports {build_valid build_data* build_kind* build_keep* build_last}]
set_input_delay {*}$outside -min 0 [get_ports {build_valid build_data* build_kind* build_keep* build_last}]
set_output_delay {*}$outside -max 320 [get_ports build_ready]
set_output_delay {*}$outside -min 0 [get_ports build_ready]

# Reset
set_input_delay {*}$outside -max 320 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# Bitmap stream to the join engine
set_input_delay {*}$outside -max 250 [get_ports bitmap_ready]
set_input_delay {*}$outside -min 0 [get_ports bitmap_ready]
set_output_delay {*}$outside -max 250 [get_ports {bitmap_valid bitmap_data* bitmap_status bitmap_last bitmap_tag* bitmap_count*}]
set_output_delay {*}$outside -min 0 [get_ports {bitmap_valid bitmap_data* bitmap_status bitmap_last bitmap_tag* bitmap_count*}]

# Scan ports
set_input_delay {*}$outside -max 320 [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max 320 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
