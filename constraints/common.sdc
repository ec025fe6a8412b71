# Alaotra-CF shared constraints

# Mark whether the clock tree exists
if {![info exists ::clock_tree_built]} {
    set ::clock_tree_built 0
}

# Propagate the clock once the tree is built
if {$::clock_tree_built} {
    set_propagated_clock [get_clocks clk]
}

# Drive every input as the neighbouring blocks do
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

# Load every output
set_load 5 [all_outputs]

# Derate cells and nets for on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM has only a typical view, so its delays get twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# The same derate grows the SRAM's setup and hold requirements. Check arcs take their own factor, hold from the
# early set and setup from the late set, so both are 1.10.
set_timing_derate -early -cell_check 1.10 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_check 1.10 [get_lib_cells */fakeram_256x64]

# Bank internal clock latency
# The memory may delay its own clock by 0 to 10 ps, which its view leaves out. That latency takes as much from the
# hold check into a bank and from the setup check of the read data that it launches, so both carry the window's
# upper end as extra uncertainty at the clock pin that captures. A pin's uncertainty replaces the clock's for both
# checks, and a check that the pin's list leaves out gets none, so each list gives both: the clock's own plus the
# window on the side that the latency takes from, the clock's own on the other.
set bank_latency_window {0 10}
set bank_clock_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == fakeram_256x64"] \
    -filter "lib_pin_name == clk"]
set read_clock_pins [get_pins -of_objects [get_cells {u_xbar.g_arm*.u_chain.rd_data*}] -filter "lib_pin_name == CLK"]
set_clock_uncertainty -setup $setup_uncertainty $bank_clock_pins
set_clock_uncertainty -hold [expr {$hold_uncertainty + [lindex $bank_latency_window 1]}] $bank_clock_pins
set_clock_uncertainty -setup [expr {$setup_uncertainty + [lindex $bank_latency_window 1]}] $read_clock_pins
set_clock_uncertainty -hold $hold_uncertainty $read_clock_pins

# Count port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
