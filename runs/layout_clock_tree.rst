Clock tree buffers and the bank clocks
======================================

The clock tree was built on the four-lane netlist (25,034 flops and 32 banks) with ``make cts``.
With the platform's RVT buffers (BUFx4 to BUFx16f) the tree builder reported 475.6 to 504.1 ps of latency, far over the
380 ps insertion target.
Each level of the tree cost 40 to 50 ps at the slow corner, and the tree had 11 levels.
LVT buffers of one size (BUFx12) took it to 403.6 to 433.9 ps, and SLVT buffers to 338.2 to 375.4 ps.
BUFx12 and BUFx16f in SLVT, with clusters of 32 sinks within 50 um, gave 334.1 to 356.6 ps and 22.5 ps of skew on the same
placement; these are now the settings.
The SLVT buffers are about 2% of the cells.

========================================  =============  ==========  ====================================
Buffers                                   Latency (ps)   Skew (ps)   Run
========================================  =============  ==========  ====================================
RVT BUFx4 to BUFx16f, clusters of 24      475.6-504.1    28.5        four lanes
LVT BUFx12, clusters of 24                403.6-433.9    30.3        four lanes
SLVT BUFx12, clusters of 24               338.2-375.4    37.1        four lanes
SLVT BUFx12 and BUFx16f, clusters of 32   334.1-356.6    22.5        four lanes, tree alone
SLVT BUFx12 and BUFx16f, clusters of 32   321.1-337.7    16.6        three lanes
========================================  =============  ==========  ====================================

The latencies are the tree builder's own figures on placement wires at the slow corner.

Each bank's clock pin is hung on the net that feeds the clock gate of its command registers, through a buffer of its own,
sized for a lead of 14 ps in the fast corner.
On the three-lane netlist the clock report (``3_cts_clock_arrivals.txt``) gave, with the 5% late derate included:

::

   insertion_late_ps 364.4
   skew_late_ps 51.1
   skew_early_ps 37.1
   port_offset_late_ps 8.0
   port_offset_early_ps 13.5

The skew counts every flop and bank clock pin; the bank view gives no internal clock latency, so the bank figures are
estimates.
On the four-lane netlist, with clusters of 24 and a lead of 20 ps, the banks led their registers by about 30 ps at the slow
corner and the late skew was 62.7 ps, over the 60 ps target; with clusters of 32 and a lead of 14 ps it was 48.9 ps.
