# Routing settings

# Global routing capacity kept back by layer, for the detailed router's vias and pin access
set layer_adjustments {M2 0.4 M3 0.3 M4 0.2 M5 0.2 M6 0.1 M7 0.2}
set congestion_iterations 100

# Repair on global routes, aiming 10 ps above zero, because sign-off's extraction read the port paths of a
# routed run about 3 ps worse than the flow's own
set setup_margin_route 10
set hold_margin_route 0

# Detailed routing
set route_end_iterations 64

# Fill, in every threshold flavour so that each gap can match its neighbours' implant
set fill_cells [list]
foreach vt {R L SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}
