First placement of the synthesized netlist
==========================================

The first synthesized netlist (four lanes, 95,195 cells, 14,942 um2) was placed with ``make place`` in the floorplan of that
netlist (core 398.304 x 198.72 um).
At a placement density of 0.62 the worst setup slack at the slow corner was -173.8 ps, and the paths ran up to 360 um.
A count of cells by region showed why: the corner quadrant cannot hold the corner's logic at that density, so 47% of the
insert engine, a quarter of two lanes and almost all of the bitmap packer (93%, centred at x = 328 um) had spread into the
arms' channels and spines.

Raising the density to 0.72 kept more of the logic in the corner quadrant and took the worst slack to -152.3 ps, but total
negative slack grew.
The failing paths were mostly inside units and 20 to 24 cells deep (``2_place_paths_by_unit.txt``), for example:

::

   -152.3  814.3  24 cells  242 um  u_engine.decide_loc[15] -> u_engine.context_read_pending[2]
   -146.2  808.8  20 cells  109 um  u_engine.entry_loc[96] -> u_engine.own_loc[7]
   -145.0  794.1  20 cells  216 um  g_lane[2].u_lane.u_hash.out_fp[2] -> g_lane[2].u_lane.g_arm[0].u_queue.ring[35]

Short paths of 20 gates that miss by 140 ps are set by the logic, not the placement, and were reported back for the RTL.

================  ==========  ==========  =========================================
Run               WNS (ps)    TNS (ns)    Note
================  ==========  ==========  =========================================
density 0.62      -173.8      -63.7       four lanes
density 0.72      -152.3      -112.7      four lanes
================  ==========  ==========  =========================================

The three-lane netlist that followed (84,134 cells) is recorded in ``layout_east_arm_congestion.rst``.
