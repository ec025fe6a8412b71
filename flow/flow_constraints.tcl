# Flow-only constraints

# The flow leaves scan_en free so that shift paths get hold repair, but every sign-off mode holds it
# constant, so its own paths are not repaired here.
set_false_path -from [get_ports scan_en]
