Global routing overflow at the east arm
=======================================

Global routing of the four-lane netlist, placed at a density of 0.72 and with its clock tree, overflowed on 10,721 gcell
edges, almost all of them horizontal and at the east arm's inner end (x = 200 to 280 um, every y):

::

   M2   capacity 546,554   usage 33.5%   overflow 3,283
   M4   capacity 995,123   usage 42.5%   overflow 1,377
   M6   capacity 1,254,274 usage 47.2%   overflow 6,044
   GRT-9011: 5.8% of the die is above 100%

Over the banks only M6 runs east and west, so every net from the corner quadrant into the east arm crosses the arm's inner
end on M6 or in the spine.
A count of cells by region showed 5,400 insert engine cells and 1,100 to 2,400 cells of three lanes placed in the east arm's
channels and spine, all of them talking to the corner.
The north arm, whose nets reach the corner vertically on M3, M5 and M7, held 8,000 engine cells without overflow.

Narrowing the M8 straps from 1.0 to 0.5 um (four rows of cuts in place of eight) left the overflow at 10,737, so the straps'
via stacks were not what limited M6.
Capping the density of the east arm's channels and spine at 35% during global placement (``east_arm_density``) kept the
corner's logic out of the arm, and on the three-lane netlist the overflow fell to 82 edges.
The remaining edges sat at the corners of the upper-row channels under the notch edge, where the banks' read data pins
faced the die's 1.08 um margin.
Turning the lower row over, so that both rows' read data pins face the spine, cleared them.

====================================================  ===========  ============
Change                                                Overflow     WNS at GRT
====================================================  ===========  ============
four lanes, density 0.72                              10,721       -181 ps
M8 straps 0.5 um                                      10,737       -214 ps
three lanes, east arm capped at 35%                   82           -47.5 ps
2:1 outline with a 13.74 um spine                     177          -94.3 ps
M6 and M2 adjustments 0.1 and 0.4                     14           -92.8 ps
M8 pitch 21.6 um                                      10           -82.9 ps
lower bank rows turned over                           0            -87.5 ps
====================================================  ===========  ============

Each row is ``global_route`` with the stage's settings on the clock tree stage's database; the placements differ from row to
row, which moves the slack by tens of picoseconds on its own.
The M8 pitch of 21.6 um was later found to raise the static drop over the 3% limit (``layout_power_grid.rst``).
