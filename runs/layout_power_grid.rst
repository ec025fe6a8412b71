Static drop of the M8 straps
============================

After the M8 straps were narrowed and spread out to free M6 for routing, the clock tree stage's database of the three-lane
netlist was analysed for static drop at the slow corner (0.63 V): ``analyze_power_grid`` with every M9 strap as a source,
an activity of 0.2 on every net, the banks at their Liberty power (about 3.8 mW each), and M8 and M9 given the extraction
rules' resistance of 8.4e-3 and 8.9e-3 ohm/um.
The design drew 215 mW, 127 mW of it in the banks, and VSS dropped 5.33%, against the specification's 3%.
The worst points were cells in the north arm's channels, whose rails reach the grid through the M5 straps in the channel and
then along M5 to the nearest M8 strap.

The grid was then rebuilt four ways on the same placement in a scratch session, and each was routed globally:

==================  ============  ============  ======================================================
M8 straps           VDD drop      VSS drop      Global routing
==================  ============  ============  ======================================================
0.5 um every 21.6   4.15%         5.33%         no overflow (the flow's run)
1.0 um every 21.6   3.24%         4.53%         no overflow
0.5 um every 10.8   2.10%         3.12%         5 edges over the adjusted capacity, with free tracks
1.0 um every 10.8   1.71%         2.55%         2 edges over the adjusted capacity, with free tracks
==================  ============  ============  ======================================================

The spacing of the straps matters more than their width, and the earlier overflow had come from the banks' pins rather than
from the straps, so the grid went back to 1.0 um straps every 10.8 um.
These are estimates: the activity is assumed, the banks' power comes from their abstract view, and sign-off's own
resistances and sources decide the figure that counts.
