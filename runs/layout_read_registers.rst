Arm read registers at the spine ends
====================================

The netlist of commit 17dc2c4 (84,870 cells) was placed with ``make place`` in the 389.232 x 195.48 um core.
The placed setup slack was -152.5 ps, with 8.17 ns of total negative slack, and the worst paths all started at the
east arm's read register:

::

   from       to         ends  failing  worst_ps  length_um
   u_xbar     u_engine    249       95    -152.5        322
   u_xbar     g_lane[*]     5        2    -104.4        294

   -152.5  u_xbar.g_arm[0].u_chain.rd_data[197] -> u_engine.decide_secondary[5]
           rd_data[197] at (310.6, 62.0), two buffers along the south edge, the engine's logic at x = 160 to 184 um

Timing-driven placement had spread the east arm's 256 read register bits from x = 190 to 370 um (median 249 um),
so that a bit near the far end of the arm reached the corner over 150 um of buffered wire, ahead of seven to nine gates
of compare and decision logic.
The paths into the register, from the banks along the spine, had +57 ps.
``flow/read_registers.tcl`` now fixes each arm's read register at the inner end of its spine before global placement
(``doc/floorplan.rst``), so that the spine carries the chain and the short side of the register faces the logic.

===================================  =============  ============  =============  =============
Run (same netlist and floorplan)     Placed WNS     Placed TNS    Routed WNS     Late skew
===================================  =============  ============  =============  =============
register left to the placer          -152.5 ps      -8.17 ns      +16.4 ps       61.9 ps
register fixed at the spine ends     +1.5 ps        0             +13.2 ps       53.7 ps
===================================  =============  ============  =============  =============

Routed slack is the final stage's, on the flow's extraction; the skew is from ``5_final_clock_arrivals.txt``, banks
counted from their clock pins.
Repair closed the placed miss in both runs, but with the register fixed the placed paths start positive, the cell area
fell from 16,948 to 16,849 um2, and the late skew fell under the 60 ps target.
Global routing left 75 edges over its adjusted capacity against 13, most of them in the north arm's innermost channel,
where the register's outputs turn down to the corner; detailed routing ended with no violation in both runs.
