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

# Count port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
