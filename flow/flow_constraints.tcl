# Flow-only constraints

# The flow leaves scan_en free so that shift paths get hold repair, but every sign-off mode holds it
# constant, so its own paths are not repaired here.
set_false_path -from [get_ports scan_en]

# Leave out setup into the scan inputs at the functional period. The functional mode holds scan_en low, so no
# scan path is selected there, and the shift mode times these paths at its own 5 ns period; hold into them is
# still checked and repaired, and hold does not depend on the period.
set_false_path -setup -to [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*"] -filter "lib_pin_name == SI"]
