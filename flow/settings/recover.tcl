# Recovery settings

# Setup slack at the slow corner that a threshold swap or a smaller size must leave on every path through the
# cell. It is the routing stage's repair margin, kept for the difference between this stage's extraction and
# sign-off's.
set recover_setup_margin 10

# Setup slack beyond the margin that a cell needs before it is downsized, because its nets are routed again and
# a new route can run longer
set recover_route_allowance 30

# Hold slack at the fast corner that a hold cell's removal must leave, and that the mend after routing repairs
# to. Sign-off's timing read 252 ends up to 1.9 ps below the flow's own on the first recovered layout, all
# of them ends that the flow had at 0 to 2 ps, so 3 ps are kept.
set recover_hold_margin 3

# Threshold of the cells that swaps go to
set recover_vt R
