# Constraints of the skewed clock case

create_clock -name clk -period 714 [get_ports clk]
set_input_delay -clock clk 0 [get_ports din]
set_output_delay -clock clk 0 [get_ports dout]
