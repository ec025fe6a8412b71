Clock skew and insertion delay behind the clock gates
=====================================================

The committed flow at commit 49025b5 (``build/layout``) closed timing but missed both clock targets at the final stage,
with 379.6 ps of insertion delay against 380 ps and 69.2 ps of late skew against 60 ps.
The tail was the north arm's bank command registers, and the early end the banks' own clock pins:

::

   group                              pins late_min late_mean late_max
   corner registers                  14831    332.6    345.9    357.7
   north bank command registers       1163    346.9    359.4    379.6
   east bank command registers        1184    334.9    352.1    364.8
   bank clock pins                      32    310.4    324.4    351.5

Cause
-----

Built again alone on the same placement and timed before repair, the tree gave the committed flow's insertion delay at
the clock tree stage (401.4 ps) and 69.8 ps of late skew against 72.0 ps after repair.
The tree builder reported 335.2 to 358.0 ps of latency (352 to 376 ps with the 5% late derate), and the timer put the
plain registers in that range at the clock tree stage, but the command registers of bank 17 at 401.4 ps.
Every bank command register sits behind its bank's clock gate, which the RTL instantiates as ICGx1.
The path to bank 17's registers at the clock tree stage, late arrivals at each cell's input:

::

   clkbuf_leaf_4_clk                              BUFx16f_ASAP7_75t_SL  (122.5, 181.0)  218.3
   u_xbar.g_bank[17].u_slice.u_gate.u_icg         ICGx1_ASAP7_75t_R     (174.6, 153.0)  289.3
   clkbuf_0_u_xbar_g_bank_17__u_slice__073_       BUFx24_ASAP7_75t_SL   (175.7, 153.2)  340.7
   clkbuf_leaf_1_u_xbar_g_bank_17__u_slice__073_  BUFx12_ASAP7_75t_SL   (175.0, 166.2)  372.4
   u_xbar.g_bank[17].u_slice.requester[0]         SDFHx1_ASAP7_75t_R    (167.1, 165.1)  401.4

An ICGx1 driving the BUFx24 at the root of its gated branch took 38 to 51 ps at the slow corner in the 32 banks, more
than the tree builder allowed for, so the gated branches came out up to 25 ps later than the tree builder's own balance.
The tree builder also padded the ungated branches to meet the gated ones (bank 12's clock passed five buffers in a row
at one spot), so the gated branches set the insertion delay of the whole tree, which had 12 levels and 1,554 buffers.
The banks' clock pins hang on their gates' input nets and led their registers by up to 31 ps at the slow corner, so
the late skew ran from the earliest bank pin to the latest gated register.

Bounding the tree's skew at 30 ps (``-max_skew``, ``build/exp-skew``) rebalanced the tree by the tree builder's own
figures to 357.5 to 376.6 ps, but the gated branches stayed late in the timer (422.9 ps at the clock tree stage).
The final skew fell to 52.4 ps while the insertion delay rose to 389.7 ps and setup failed by 1.1 ps.

Fix
---

The clock gates' sizes (RVT and LVT ICG cells) are now freed from the dont-use list while the tree is built, so that
the tree builder sizes each gate for its branch (``cts_gate_cells`` in ``flow/settings/cts.tcl``).
It chose sizes from ICGx1 to ICGx8DC, 228 of the 249 gates in LVT, and the bank gates then took 23 to 35 ps.
The tree builder's latency fell to 289.4 to 307.6 ps, with 11 levels and 1,375 buffers.
The gate sizes were chosen from these tree-only builds on the placement of ``build/layout``, timed at the clock tree
stage before repair, with the banks hung and their buffers sized as in the flow:

==========================================  ==============  ==========
Clock gates                                 Insertion (ps)  Skew (ps)
==========================================  ==============  ==========
ICGx1 as synthesized                        401.4           69.8
all ICGx2, RVT                              371.9           63.3
all ICGx3, RVT                              352.0           62.3
all ICGx3, LVT                              338.6           53.4
sized by the tree builder, RVT only         351.8           55.2
sized by the tree builder, RVT and LVT      328.7           38.9
==========================================  ==============  ==========

With the gates sized, ``-max_skew`` of 30 ps, 56 ps or none gave the same tree, so the bound of 30 ps stays.
Clusters of 24 sinks in place of 32, with all gates at ICGx3 in LVT, gave 356.7 ps and 47.9 ps, and were not kept.

Behind a sized gate the gated branch is short, and with the RVT buffers of the committed list the banks led their
registers by -0.6 to 16.7 ps in the fast corner, most of them by under 5 ps (``build/cts-work-1``).
Hanging a bank on the net one level up the tree instead gave leads of 8.9 to 17.5 ps, but the banks' wires on those
nets made the gated registers below them later (343.1 ps and 58.3 ps at the clock tree stage), and it was not kept.
LVT buffers (BUFx6f to BUFx16f) were added to the bank buffer list instead.
The leads are then 6.0 to 16.7 ps in the fast corner and 11.3 to 28.8 ps in the slow one (``build/cts-work-2``), and 26
banks still lead by less than 14 ps.
Hold repair padded 1,056 of the 2,368 bank inputs in the final layout of ``build/cts-work-2``, against 1,298 in
``build/cts-work-1`` and 755 in the committed flow, while the hold buffers as a whole went down.

Results
-------

=============================  ====================  =========  =========  ==========  =====  ====  ====  =================  ========  ==========
Run                            Build folder          Insertion  Late skew  Early skew  WNS    TNS   Hold  Hold-buffer share  Overflow  Router
                                                     (ps)       (ps)       (ps)        (ps)   (ps)  (ps)  (buffers)          (edges)   violations
=============================  ====================  =========  =========  ==========  =====  ====  ====  =================  ========  ==========
committed flow                 ``build/layout``      379.6      69.2       44.4        +10.8  0     +6.7  3.565% (10,032)    14 / 50   0
``-max_skew`` 30               ``build/exp-skew``    389.7      52.4       35.3        -1.1   -1.1  +2.5  4.055% (11,038)    20 / 68   0
gates sized, RVT bank buffers  ``build/cts-work-1``  320.7      44.2       26.3        +11.0  0     +7.2  3.205% (9,066)     26 / 71   0
gates sized, LVT bank buffers  ``build/cts-work-2``  317.2      43.2       29.2        +6.0   0     +7.0  3.100% (8,855)     16 / 45   0
=============================  ====================  =========  =========  ==========  =====  ====  ====  =================  ========  ==========

Clock figures and slack are the final stage's, on the flow's extraction (``5_final_clock_arrivals.txt`` and
``5_final_summary.txt``).
The skew target counts each SRAM's internal clock latency, which the bank's view does not give, so every skew in this record counts each bank from its clock pin and is an estimate.
The hold-buffer share is that of ``scripts/report_targets.py`` on the final DEF, and the overflow counts the edges
over the adjusted capacity after the first global route and after repair on the global routes.
The committed flow's figures are from ``build/layout`` before it was rebuilt with the ``-max_skew`` change, so its
present reports match ``build/exp-skew``.
At the clock tree stage the same four runs gave 401.4, 422.9, 328.9 and 328.7 ps of insertion delay and 72.0, 64.3,
38.8 and 44.9 ps of late skew.
Hold repair at that stage inserted 4,424 buffers in the last run, against 6,526 with ``-max_skew`` alone.

``build/cts-work-3`` was built with the flow's files as they now stand, which differ from those of
``build/cts-work-2`` in comments only, and gave the same final netlist, clock report, bank leads, slack, hold-buffer share and overflow.

The final netlist of ``build/cts-work-2``, with the sized gates, was proved equal to the RTL with the job that
``make equiv-final`` writes, run by hand on that folder (exit 0 after 36 s).

Not checked
-----------

The sign-off command was not run on these layouts, so setup and hold at sign-off, clock slew and the port skew check
are unchecked here.
The two sized runs differ by 5 ps of setup slack.
The flow repeats exactly, so the difference comes from the bank buffers through the repair, and a small change
elsewhere may move the slack as much.
No other placement was tried.
The tree keeps the tree builder's own topology.
Its root buffer is at the concave corner (194.5, 98.4), and its first branches go to the east arm and to the corner
quadrant, through which the north arm is reached.
The three branches from the concave corner that the architecture plans were not built, because the targets are met
with room, and a tree built on given nets (``-clk_nets``) leaves the nets behind the gates as they are.
Buffer distance and the clock wire layers were not changed.
