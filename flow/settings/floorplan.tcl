# Floorplan settings

# Outline
# Core width W in um, fixed at RTL freeze from the frozen netlist (13,690 um2 of cells at 63% over the L gave
# 391.235 um, rounded up to the site grid). Empty derives it from the netlist's cell area and start_utilization.
set core_width 391.392
set start_utilization 0.63
set die_margin 1.08

# Bank arrays
set sram_master fakeram_256x64
set sram_count 32
# The bank number is the index of the bank's generate block in its instance name (u_xbar.g_bank[N].u_slice...)
set bank_name_pattern {g_bank\\?\[(\d+)\\?\]}
set banks_per_arm 16
set bank_columns 4
set min_channel_width 14.0
set min_spine_height 13.0

# Rows and taps
set site asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25
set macro_row_halo_x 0.54
set macro_row_halo_y 0.27
set macro_corner_clearance 0.06

# Notch
set notch_clearance 0.2

# Pins
set pin_layer_west M4
set pin_layer_north M5
set pin_layer_south M5
set pin_layer_clock M6
set pin_pitch_tracks 4
set pin_corner_keepout 2.16
set pin_length 0.084
set notch_pin_inset 0.1

# Routing layers
set min_signal_layer M2
set max_signal_layer M7
set min_clock_layer M4

# Placed utilization over the L, for routability
set max_placed_utilization 0.75
