# Recovery settings

# Setup slack at the slow corner that a threshold swap or a smaller size must leave on every path through the
# cell. It is the routing stage's repair margin, kept for the difference between this stage's extraction and
# sign-off's.
set recover_setup_margin 10

# Setup slack beyond the margin that a cell needs before it is downsized, because its nets are routed again and
# a new route can run longer
set recover_route_allowance 30

# Hold slack at the fast corner that a hold cell's removal must leave, and that the mend after routing repairs
# to. With sign-off's extraction the flow reads hold within 0.2 ps of sign-off, except at the inputs of banks whose
# clock buffer sign-off's timer loads with the whole pin capacitance, up to 0.8 ps worse on the release 1.2
# layout, so 1 ps is kept.
set recover_hold_margin 1

# Threshold of the cells that swaps go to
set recover_vt R

# Rounds of mending after the new routes. The mend's own routes move the wires beside them too, and on the first
# release 1.3 layout they left two paths at 4.2 ps, under the floor, after one round.
set recover_mend_rounds 2
