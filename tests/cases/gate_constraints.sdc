# Stage gate case constraints

# Clock only, so every output port is left without a budget
create_clock -name clk -period 714 [get_ports clk]

# Budget on a port that the block does not have
set_output_delay -clock clk -max 250 [get_ports bitmap_parity]
