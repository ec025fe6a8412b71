First route of the three-lane netlist
=====================================

The three-lane netlist (84,134 cells) was taken through every stage with ``make route final gds``, in the 389.232 x
195.48 um core, with the lower bank rows turned over, the east arm capped at 35% for placement and 1.0 um M8 straps
every 10.8 um.
Global routing left six gcell edges over the capacity it keeps back for detailed routing, all with free tracks, and
detailed routing ended with no violation after nine iterations (40 s on four threads).

=========================  ============  ============  ===========
Stage                      WNS (ps)      TNS (ns)      Hold (ps)
=========================  ============  ============  ===========
placement                  -35.0         -4.6          --
clock tree                 -65.5         -30.1         6.4
global routes, repaired    -31.4         -5.6          8.3
routed, extracted          -34.2         -1.0          5.5
final, filled              -34.3         -1.0          5.6
=========================  ============  ============  ===========

The slacks are the flow's own, at the slow corner for setup and the fast corner for hold; sign-off has not been run on this
layout.
The worst routed paths start at ports whose register is not at the pin, and are otherwise deep logic inside units:

::

   -34.3  15 cells   45 um  build_valid -> u_arbiter.build_fresh
   -24.3  15 cells   50 um  build_valid -> u_arbiter.build_mode
   -21.9  18 cells   22 um  u_packer.column_seq[15] -> u_packer.word_count[3]
   -19.6  23 cells  147 um  u_arbiter.build_mode -> u_engine.context_read_pending[0]
   -19.2  19 cells   23 um  g_lane[0].u_lane.u_alt.g_row[11].row_coeff[9] -> g_lane[0].u_lane.g_arm[0].u_queue.ring[183]
   -16.1  10 cells   41 um  probe_keep[0] -> u_ingress.lane_pick[13]

The clock report of the final stage (``5_final_clock_arrivals.txt``, 5% late derate included, banks counted from their
clock pins) gave 363.9 ps of insertion, 57.9 ps of late skew and 40.2 ps of early skew over every flop and bank clock pin,
and port registers within 13.4 ps of the mean arrival.
The hold buffers were 9,450 cells, 3.59% of the cell area, and SLVT cells 2.2% (``scripts/report_targets.py`` on the
routed DEF).
Hold repair on the global routes added 4,063 of the hold buffers for 108 failing ends, because it also pads ends that meet
hold by less than its 3 ps margin.
