# Alaotra-CF scan shift mode

# Clock clk at 200 MHz
create_clock -name clk -period 5000 [get_ports clk]
set setup_uncertainty 20
set hold_uncertainty 8
set_clock_uncertainty -setup $setup_uncertainty [get_clocks clk]
set_clock_uncertainty -hold $hold_uncertainty [get_clocks clk]

# Scan_en is left free at the shift clock, so that this mode times the shift paths, the capture paths and the
# scan enable itself into every scan flop and clock gate test pin, at both corners.

source [file join [file dirname [info script]] common.sdc]

# Every port
set_input_delay {*}$outside -max 1000 [all_inputs -no_clocks]
set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]
set_output_delay {*}$outside -max 1000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
