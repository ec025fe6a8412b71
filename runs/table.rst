Runs
====

Layout runs at full size, newest last.
Slack is at the slow corner for setup and the fast corner for hold, on placement wires for the placement and clock tree
stages, on the flow's own extraction for the route stage and on sign-off's for the sign-off rows; the overflow column is from global routing.
Cell area is the design area that the stage reports, less the 22,472 um2 of the banks.

=====================================  ============  ==========  ==========  ==========  ==========  =========  ============  ==========================================
Run                                    Stage         WNS (ps)    TNS (ns)    Hold (ps)   Overflow    DRC        Cell area     Record
=====================================  ============  ==========  ==========  ==========  ==========  =========  ============  ==========================================
four lanes, density 0.62               placement     -173.8      -63.7       --          --          --         18,232 um2    ``layout_first_placement.rst``
four lanes, density 0.72               placement     -152.3      -112.7      --          --          --         18,007 um2    ``layout_first_placement.rst``
four lanes, SLVT tree                  clock tree    -140.6      -128.5      6.6         10,721      --         --            ``layout_clock_tree.rst``
three lanes, east arm capped           clock tree    -49.2       -9.5        5.6         82          --         --            ``layout_east_arm_congestion.rst``
three lanes, lower rows turned over    clock tree    -65.5       -30.1       6.4         6           --         16,355 um2    ``layout_power_grid.rst``
three lanes, lower rows turned over    route         -34.2       -1.0        5.5         6           0          16,746 um2    ``layout_first_route.rst``
17dc2c4, scan flops fixed, clean       route         +16.5       0           7.3         13          0          16,948 um2    ``layout_repeatability.rst``
17dc2c4, read registers fixed          placement     +1.5        0           --          --          --         15,783 um2    ``layout_read_registers.rst``
17dc2c4, read registers fixed          route         +13.6       0           5.8         75          0          16,849 um2    ``layout_read_registers.rst``
49025b5, committed flow                route         +10.8       0           6.7         50          0          17,604 um2    ``layout_clock_skew.rst``
49025b5, skew bounded at 30 ps         route         -1.1        -0.001      2.5         68          0          17,587 um2    ``layout_clock_skew.rst``
49025b5, whole sign-off                sign-off      +8.5        0           6.1         --          0          17,386 um2    ``signoff_first_pass.rst``
9a31a38, clock gates sized             placement     -26.8       -0.114      --          --          --         16,280 um2    ``layout_clock_skew.rst``
9a31a38, clock gates sized             route         +6.0        0           7.0         45          0          17,375 um2    ``layout_clock_skew.rst``
4d1f027, whole sign-off, PASS          sign-off      +10.3       0           6.6         --          0          17,157 um2    ``signoff_full.rst``
6053403, clean make signoff, PASS      sign-off      +10.3       0           6.6         --          0          17,157 um2    ``signoff_closure.rst``
6053403, release bars, PASS            sign-off      +10.3       0           6.6         --          0          17,157 um2    ``release_1.0.rst``
ECO 1, cones on register outputs       ECO final     -264.6      --          7.3         --          0          --            ``eco_error_count.rst``
ECO 2, release cells held              ECO final     -33.9       --          7.0         --          --         --            ``eco_error_count.rst``
ECO 3, tap buffers, c72b7a1            ECO final     +6.0        0           7.0         --          0          --            ``eco_error_count.rst``
ECO 3, c72b7a1, ECO configuration      sign-off      +9.7        0           7.2         --          0          17,162 um2    ``eco_error_count.rst``
base, release 1.1's flow               route         +12.6       0           6.8         --          0          17,172        um2
scan1, chains on the tree              final         +10.1       0           7.5         --          0          16,834        um2
scan2, hold margins 0                  final         +11.8       0           9.9         --          0          16,847        um2
expB, bank lead aimed at 24 ps         final         +10.4       0           9.6         --          0          16,784        um2
scan4, first recovery stage            final         +7.5        0           0.2         --          0          16,609        um2
scan4, whole sign-off                  sign-off      -60.0       -0.060      -1.9        --          0          16,609        um2
run5b, scan inputs timed at 714 ps     final         +3.7        0           2.9         --          0          16,639        um2
run6, BUFx6f leaves                    final         +4.9        0           3.1         --          0          16,496        um2
run6, timing sign-off                  sign-off      +8.2        0           -6.1        --          --         16,496        um2
run7, input hold against -10 ps        final         +4.7        0           3.1         --          0          16,554        um2
e20cbcc, clean make signoff, PASS      sign-off      +7.0        0           1.1         --          0          16,513        um2
2ff1c6e, release bars, PASS            sign-off      +7.0        0           1.1         --          0          16,513        um2
r13b, spares and window                final         +7.2        0           3.1         --          0          16,836 um2    ``release_1.3_development.rst``
r13b, timing sign-off                  sign-off      +6.1        0           0.6         --          --         16,836 um2    ``release_1.3_development.rst``
r13c, OpenROAD's extraction            final         +4.2        0           1.1         --          0          --            ``release_1.3_development.rst``
r13d, two rounds of mending            final         +5.8        0           1.1         --          0          16,827 um2    ``release_1.3_development.rst``
r13d, timing sign-off                  sign-off      +3.5        0           0.3         --          --         16,827 um2    ``release_1.3_development.rst``
r13e, constraints after extraction     final         +8.6        0           1.1         --          0          16,827 um2    ``release_1.3_development.rst``
r13e, timing sign-off                  sign-off      +9.0        0           0.4         --          --         16,827 um2    ``release_1.3_development.rst``
eco run 1, first proved cut            ECO final     -43.2       -0.196      1.1         --          0          16,827 um2    ``release_1.4_eco.rst``
eco run 2, counter nets avoided        ECO final     -37.5       -0.038      1.1         --          0          16,827 um2    ``release_1.4_eco.rst``
eco run 3, stored and park taps        ECO final     -47.4       -0.080      1.1         --          0          16,827 um2    ``release_1.4_eco.rst``
eco run 4, enable buffers avoided      ECO final     -4.6        -0.005      1.1         --          0          16,827 um2    ``release_1.4_eco.rst``
eco run 5, mux on one AO331            ECO final     -9.9        -0.010      1.1         --          0          16,827 um2    ``release_1.4_eco.rst``
eco run 6, decide_valid copy moved     ECO final     +0.4        0           1.1         --          0          16,827 um2    ``release_1.4_eco.rst``
ebcafe1, ECO sign-off, PASS            sign-off      +3.0        0           0.4         --          0          16,827 um2    ``release_1.4.rst``
r15 trial 1, new constraints           final         -10.8       -0.580      1.0         16          0          16,903 um2    ``release_1.5_development.rst``
r15 trial 1, timing sign-off           sign-off      -9.8        --          -26.1       --          --         16,903 um2    ``release_1.5_development.rst``
r15 trial 2, scan_en and slew          final         -11.5       -0.673      1.2         --          0          --            ``release_1.5_development.rst``
r15 trial 3, cones rebuilt             final         +5.0        0           1.2         --          0          --            ``release_1.5_development.rst``
r15 trial 3, timing sign-off           sign-off      -76.2       --          0.4         --          --         --            ``release_1.5_development.rst``
r15 run 1, release RTL                 final         +6.0        0           1.1         12          0          17,017 um2    ``release_1.5_development.rst``
r15 run 1, timing sign-off             sign-off      +5.9        0           0.5         --          --         17,017 um2    ``release_1.5_development.rst``
r15 run 2, bank lead at SS capped      final         +8.7        0           1.1         6           0          17,055 um2    ``release_1.5_development.rst``
be938b1, clean make signoff, PASS      sign-off      +8.5        0           0.7         --          0          17,055 um2    ``release_1.5.rst``
6e5d54e, words and lane counts         final         +7.1        0           1.2         --          0          16,741 um2    ``release_1.6_development.rst``
c699b9b, backlog rule, 5-deep queues   final         +4.3        0           1.1         --          0          16,910 um2    ``release_1.6_development.rst``
226cb38, clean make signoff, PASS      sign-off      +4.4        0           0.7         --          0          16,910 um2    ``release_1.6.rst``
0ae6705, pin uncertainties, PASS       sign-off      +4.4        0           0.7         --          0          16,910 um2    ``constraints_pin_uncertainty.rst``
97c301c, release bars, PASS           sign-off      +4.4        0           0.7         --          0          16,910 um2    ``constraints_pin_uncertainty.rst``
=====================================  ============  ==========  ==========  ==========  ==========  =========  ============  ==========================================

The overflow of the route rows counts the edges over the capacity that global routing keeps back for detailed routing;
all of them had free tracks.
