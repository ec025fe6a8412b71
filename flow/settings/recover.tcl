# Recovery settings

# Setup slack at the slow corner that a threshold swap or a smaller size must leave on every path through the
# cell. It is the routing stage's repair margin, kept for the difference between this stage's extraction and
# sign-off's.
set recover_setup_margin 10

# Setup slack beyond the margin that a cell needs before it is downsized, because its nets are routed again and
# a new route can run longer
set recover_route_allowance 30

# Hold slack that a hold cell's removal must leave on every path through it, on the delay that the cell and
# its input wire add. The wire that then joins driver and load is not in that delay, so a picosecond is kept.
set recover_hold_margin 1

# Threshold of the cells that swaps go to
set recover_vt R
