First whole sign-off run
========================

The whole sign-off ran once on the routed GDS at full size, in both modes, from a clean checkout of commit 49025b5:
``make final gds``, then ``signoff run signoff/alaotra_cf.toml -j 4`` (signoff 1.6d, 124 minutes, beside a second
layout build).
The layout was the committed flow's of that commit: 87,343 cells as sign-off counts them, routed WNS +10.8 ps on the
flow's extraction, no router violation.

::

   PASS  slack        36 of 36 items passed, 1126 s
   PASS  clocks       10 of 10 items passed, 4709 s
   PASS  drc          3 of 3 items passed, 7018 s
           note: the deck ran on 160 of the die's 800 windows; --seed draws others
           note: 89197 markers lie in 13 rules that stock blocks break too, and are not judged
   OPEN  mutants      1 of 2 items passed, 7134 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent)
           note: survivor 22 (all): rtl/cf_bitmap_packer.sv:269: u_packer.stamp[103] stuck at 1 in
                 '{STAMP_W{column_row[column][row]}} & stamp[row][column]', in the logic of u_packer.column_stamp
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for alaotra_cf: run once with --record, and commit it
   SIGNOFF FAIL alaotra_cf (not signed off): 27 passed; failed: record; open: mutants;
   not applicable: frozen, antenna, rebuilt, levels, faults

Every check that judges the design passed: lock, design, bench, coverage, gatesim, size, equiv, rtl, structure,
crossings, placement, macros, grid, routing, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical,
sdc, constrained, exceptions and goals.
Two items did not:

=========  ==============================================================  ===================================================
Check      Figure                                                          Diagnosis and fix
=========  ==============================================================  ===================================================
mutants    25 of 30 caught (83.3%, bar 85%), 17 of 20 in control logic     the bench did not hold short words to their
           (85%), listed in ``signoff/pending``                            deadline and had no backlog of batch ends across a
                                                                           reset; commit 77bcaad adds both and catches 28 of
                                                                           30 and 18 of 20 (``doc/verification.rst``)
record     no ``runs/signoff.csv`` yet                                     the next whole run is made with ``--record``
=========  ==============================================================  ===================================================

Figures
-------

=======================================  ===============================  ================================================
Figure                                   Value                            Note
=======================================  ===============================  ================================================
Setup slack, func, SS                    +8.5 ps                          worst of both modes and all corners
Hold slack, func, FF                     +6.1 ps                          worst of both modes and all corners
Clock latency, skew (sign-off's)         325.2 ps, 43.3 ps                sign-off's own measure of the flops
Port skew                                12.2 ps
Power at the workload                    280.8 mW                         236.99 mW of it in the banks (estimate)
Static IR drop                           1.72% (12.1 mV)                  fed over the 18 M9 pin shapes of each rail
DRC                                      0 judged, 89,197 stock markers   on 160 of 800 windows
Coverage                                 99.3% lines, 98.3% branches
=======================================  ===============================  ================================================

The project's own clock report on the same layout gave 379.6 ps of insertion delay and 69.2 ps of skew over every flop
and bank clock pin, with the 5% derates, against 380 ps and 60 ps.
Sign-off's figure covers other pins and takes no derate, so it does not stand in for that target.
The skew miss was fixed in the flow (commit 9a31a38, ``layout_clock_skew.rst``), which takes the final layout to
317.2 ps and 43.2 ps.

What was not checked
--------------------

The IR drop takes ideal supplies at the block's M9 pins, since the top's bumps are not known, so it is the block's
own share of the 3% limit.
DRC ran on a fifth of the die's windows, drawn by the deck.
Every figure that passes through a bank rests on its typical-only view and abstract power, and is an estimate.
