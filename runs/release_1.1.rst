Release 1.1
===========

Release 1.1 is commit 9365c9b (``9365c9b9d8f3d3ea21af746929a9aa10785f01f0``).
It restarts the error count of the status packets at each sync, as an ECO on the routed database of release 1.0
(``eco_error_count.rst``).
Four clean clones of it ran on 2026-12-22, each with an empty build folder of its own under ``/var/cache``, side by
side on one machine of 15 cores and 47 GB.
Each clone stood beside the locked limits, so sign-off's ``lock`` check was judged in every run, not N/A as in the
release 1.0 records.

==============================  ==========================================================  =========  ==============
Clone                           Commands                                                    Time       Result
==============================  ==========================================================  =========  ==============
``rel11-signoff-9365c9b``       ``make signoff``, then ``make handoff``                     9,344 s,   exit 0, 0
                                                                                            67 s
``rel11-release-9365c9b``       ``make synth final-gate gds eco``, then                     308 s,     exit 0, 0
                                ``signoff run signoff/alaotra_cf_eco.toml -j 4 --release    4,024 s
                                --out build/signoff-release``
``rel11-newuser-9365c9b``       the new user's commands of the README, with an empty        615 s      every step
                                ``HOME``                                                    in all     exit 0
``rel11-ci-9365c9b``            ``bash .ci/run``, with an empty ``HOME``                    1,856 s    18 passed,
                                                                                                       0 failed
==============================  ==========================================================  =========  ==============

Release 1.0's final DEF has the same SHA-256 in every clone (``21d7c37d840ac3b0...``), that of every layout since
commit 9a31a38, and so has the ECO's (``bc2943660c6ee08b...``), which is also that of the development runs in
``eco_error_count.rst``.

Clean sign-off
--------------

``make signoff`` rebuilt release 1.0 and ran its sign-off with ``--record`` and its own checks, then built the ECO on
that database and ran the ECO's sign-off with ``--record`` and the same own checks on the ECO's layout.
Each part, with its wall time:

==================  =======  ========  ==========================================================================
Part                Status   Seconds   Command
==================  =======  ========  ==========================================================================
layout              passed   200       ``make synth final-gate gds``
signoff             passed   3,982     ``signoff run signoff/alaotra_cf.toml -j 4 --record``
equivalence         passed   47        ``make equiv``
reset               passed   2         ``make check-reset``
scan_shift          passed   9         ``make check-scan SCAN_DEF=build/layout/5_final.def``
reset_final         passed   3         ``make check-reset-netlist``, on the scan check's final netlist
clock               passed   24        ``make check-clock``
targets             passed   5         ``make targets``
floorplan           passed   10        ``scripts/check_floorplan.py --def build/layout/5_final.def``
failing_cases       passed   89        ``make check-cases equiv-case``
eco_layout          passed   86        ``make eco``
eco_signoff         passed   4,607     ``signoff run signoff/alaotra_cf_eco.toml -j 4 --record``
eco_equivalence     passed   191       ``make eco-equiv eco-equiv-case`` (exit 0 after 32 s, and 1 after 149 s)
eco_reset           passed   3         ``make eco-reset``
eco_scan_shift      passed   18        ``make eco-scan``
eco_reset_final     passed   11        ``make eco-reset-final``
eco_clock           passed   28        ``make eco-clock``
eco_targets         passed   10        ``make eco-targets``
eco_floorplan       passed   18        ``scripts/check_floorplan.py --def build/eco/layout/5_final.def``
==================  =======  ========  ==========================================================================

Both ``--record`` runs wrote ``runs/signoff.csv`` again byte for byte as committed at 9365c9b.
The sign-off part of release 1.0 ran beside the release run and CI, and the ECO's beside nothing, which is why the
second took longer.

Its last lines:

::

   release 1.0 verdict: SIGNOFF PASS alaotra_cf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   release 1.1 verdict: SIGNOFF PASS alaotra_cf-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   make signoff: every part passed

Release 1.0's run passed one check more than in its own records (28 against 27), the lock, which the release 1.0
clones could not judge.

Release bars
------------

The release run read the layouts that its own clone built and ``runs/signoff.csv`` as committed at 9365c9b, whose
``alaotra_cf-eco`` rows the ECO's ``--record`` run of ``eco_error_count.rst`` wrote.
Its ``report.json`` has ``"release": true``.
Its last lines:

::

   PASS  drc          3 of 3 items passed, 3884 s
   PASS  mutants      2 of 2 items passed, 4013 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        10 of 10 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_probe_rate_pct=91.3 bench_insert_rate_pct=57.9 bench_conflict_free_latency_cycles=13
   synth_cells=87068 die_area_um2=77782 core_area_um2=76509 cell_area_um2=17162 wire_length_um=1.0582e+06
   power_mw=281.26 period_ns=0.714 setup_slack_ns=0.009675 hold_slack_ns=0.007198 timed_endpoints=1.0071e+05
   exceptions=2 excepted_endpoints=0
   SIGNOFF PASS alaotra_cf-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

No release bar failed, so ``signoff/pending`` gains no row.

Before and after
----------------

Release 1.0's figures are from the sign-off part of the clean ``make signoff`` above, and release 1.1's from the
release run; both read layouts built from commit 9365c9b.

=======================================  ==============  ==============  ==================================================
Figure                                   Release 1.0     Release 1.1     Cause of the change
=======================================  ==============  ==============  ==================================================
Setup slack, ``func``, SS                +10.3 ps        +9.7 ps         port budget's reference register (below)
Setup slack, ``func``, TT and FF         +120.3, +177.1  +120.4, +178.5  the same
Hold slack, ``func``, FF                 +6.6 ps         +7.2 ps         the same; another path is now the worst
Hold slack, ``func``, SS and TT          +22.8, +11.7    +22.8, +11.7    none
Cells placed (with fill and taps)        106,368         106,442         128 added, 54 removed
Logic cells                              87,019          86,762          sign-off counts the synthesized netlist, which for
                                                                         release 1.1 is the patched one
Cell area                                17,156.9 um2    17,162.1 um2    the new cone and its taps, less the old cone
Wire length                              1,056,455 um    1,058,172 um    the new cone's nets and the tapped ones, rerouted
Power at the workload, TT                281.251 mW      281.256 mW
Static IR drop, VSS                      1.72%           1.72%
Skew, SS late / FF early                 43.2 / 33.7 ps  43.2 / 33.7 ps
Insertion delay, SS                      317.2 ps        317.2 ps
Hold-buffer share, SLVT share            3.10%, 2.66%    3.10%, 2.65%
Placed utilization over the L            69.1%           69.1%
DRC markers of a stock block             88,899          88,990          judged markers 0 in both
Coverage, lines and branches             99.3%, 98.3%    99.5%, 98.5%    the new run ``+test=errors``
Mutants                                  28/30, 18/20    28/30, 18/20    the same four survivors
=======================================  ==============  ==============  ==================================================

Where the ECO costs margin
~~~~~~~~~~~~~~~~~~~~~~~~~~

The worst setup path is the same in both releases, ``probe_valid`` to ``u_ingress.probe_ready_local``, with the same
cells and the same data arrival to 0.6 ps.
Sign-off counts an input port's budget from the clock arrival at one register near the block's mean arrival: for
release 1.0 that is ``u_ingress.carry[184]`` at 302.5 ps, for release 1.1 ``u_engine.extra_source[14]`` at 303.1 ps.
The mean arrival itself moved by 0.015 ps, since the clock nets near the rerouted ones gained or lost a little
coupling, and that was enough to make another register the nearest.
The port path therefore starts 0.6 ps later, which costs 0.6 ps of setup at SS and gives the same to hold on the input
paths at FF.
Release 1.0's worst hold path at FF, ``scan_in[15]`` to ``u_xbar.g_bank[0].u_slice.data_in[23]``, is one of them (+6.6
ps), so the worst of release 1.1 is the next one of release 1.0, the scan path from
``g_lane[0].u_lane.u_hash.g_row[5].row_coeff[61]`` to ``partial_q[47]``, at +7.2 ps in both.
No path of the ECO's own cone comes near the worst: the flow's final timing lists none of the error count's
registers among the 50 worst setup endpoints.

ECO figures
-----------

=====================  ==========  ======================  ====================================================
Frozen figure          Value       Goal                    Source of the goal
=====================  ==========  ======================  ====================================================
``cells_added``        128         at most 141             86 cone gates and 42 taps, and a tenth more
``cells_removed``      54          at most 72              the old cone's 65 gates, and a tenth more
``cells_resized``      0           at most 0
``cells_moved``        0           at most 0
``nets_rerouted``      251         at most 352             235 nets rewired by construction, and half as many again
=====================  ==========  ======================  ====================================================

``[frozen]`` starts from ``build/layout/4_route.def`` and keeps ``ports``, ``pins``, ``pin_order``, ``outline``,
``clock_tree`` and ``placement``; every item passed, with the 54 removed cells allowed by ``except``.
No goal was widened.
The ECO is an all-layer one: the base has no spare cells, so the new cells take free sites in the rows and the router
reroutes the touched nets on every layer from M2 to M7.

Hand-off
--------

``make handoff`` ran in the sign-off clone after ``make signoff`` (67 s) and wrote the views of the ECO's layout into
``build/eco/layout/views/`` and the four reports into ``handoff/``, each headed by ``build/eco/layout/5_final.def`` and
commit 9365c9b; they are committed as written.
The new user's clone wrote the same reports but for nothing.
Against release 1.0's reports, bank and flop arrivals moved by at most 0.1 ps, the pin order and the clock tree are
the same, and the hold cells are the same 8,855, whose share of the larger cell area is 3.099% against 3.100%.
The clock reports now also give the SRAM internal latency that keeps the skew within 60 ps (up to 52.6 ps at SS and
55.1 ps at FF) and the worst hold slack into the bank inputs (10.2 ps at FF), which ``doc/integration.rst`` explains.

What failed on the way and what was not run
-------------------------------------------

- The first two runs of the ECO stage failed timing (``eco_error_count.rst``); the third is the stage as released.
- The first CI run of 9365c9b named its ``make eco-equiv-case`` step after a comparison with the release 1.0 RTL,
  which the step does not make; commit ce01aa1 renames the step and changes nothing else.
- The new user's ``make equiv eco-equiv`` step was paused for 610 s to free memory for the sign-off runs beside it,
  and was timed again alone in the same clone (75 s); the table gives that time.
- Not run: a proof that the ECO's netlist differs from the release 1.0 RTL (``tools/README.rst``, ECO equivalence),
  scan patterns, and extraction at other RC corners, as for release 1.0.
