# Constraints of the skewed clock case with one check's uncertainty alone at each pin list, a bad input for the
# clock report: setup into the bank and hold into the read register get no uncertainty

create_clock -name clk -period 714 [get_ports clk]
set_input_delay -clock clk 0 [get_ports din]
set_output_delay -clock clk 0 [get_ports dout]

# Clock uncertainty and the SRAM latency window
set setup_uncertainty 20
set hold_uncertainty 8
set_clock_uncertainty -setup $setup_uncertainty [get_clocks clk]
set_clock_uncertainty -hold $hold_uncertainty [get_clocks clk]
set bank_latency_window {0 10}
set bank_clock_pins [get_pins u_bank/clk]
set read_clock_pins [get_pins u_read/CLK]
set_clock_uncertainty -hold [expr {$hold_uncertainty + [lindex $bank_latency_window 1]}] $bank_clock_pins
set_clock_uncertainty -setup [expr {$setup_uncertainty + [lindex $bank_latency_window 1]}] $read_clock_pins
