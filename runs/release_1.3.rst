Release 1.3
===========

Release 1.3 is commit faba02a (``faba02ab8cc09a07e060cb75cfc8a0f48d15db9f``).
It lays out release 1.2's RTL again with spare cell clusters and with timing closed for 0 to 10 ps of SRAM internal
clock latency (``release_1.3_development.rst``), with the flow's extraction matched to sign-off's
(``release_1.3_hold_agreement.rst``).
Its layout files are those of commit fb9b889, on which the clean ``make signoff`` ran; the commits between them add the
documents, the pictures, the hand-off reports and, last, ``runs/signoff.csv``, which that run's ``--record`` wrote.
The clean clones ran on 2026-12-22 and 23, each with an empty build folder of its own under ``/var/cache``, on one
machine of 15 cores and 47 GB, and each beside the locked limits and testbench, so that sign-off's ``lock`` check was
judged.

==============================  ==========================================  ====================  ==============
Clone and commit                Commands                                    Time                  Result
==============================  ==========================================  ====================  ==============
``rel13-signoff``, fb9b889      ``make signoff``                            4,794 s               exit 0
``rel13-ci``, fb9b889           ``bash .ci/run``, with an empty ``HOME``,   1,452 s, 54 s         16 passed,
                                then ``make handoff``                                             0 failed
``rel13-release``, faba02a      layout, then the ``--release`` run below    655 s, 3,961 s        exit 0, 0
==============================  ==========================================  ====================  ==============

The CI and sign-off clones ran side by side.
The layout is ``make synth final-gate gds``, and the ``--release`` run is ``signoff run signoff/alaotra_cf.toml -j 4
--release --out build/signoff-release``.
The final DEF has the same SHA-256 in every clone and in the development run r13e (``cc22a72247cb3187...``).

A first clean ``make signoff`` and CI ran on commit 8a3304b.
CI ended with 15 passed and 1 failed: the clock report ran on the routing stage's layout too, which misses the
latency window at FF (-3.6 ps of hold at 10 ps) because the recovery stage mends that hold after it.
The clock report is now judged on the final layout alone (commit 0ec98f9), and that ``make signoff`` was stopped in its
sign-off part, since its clock part would have failed the same way.

Clean sign-off
--------------

``make signoff`` rebuilt the layout, ran the whole sign-off with ``--record`` and every own check:

::

   verdict: SIGNOFF PASS alaotra_cf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   make signoff: every part passed or failed as listed in signoff/pending

=================  ==========  ========  =====================================================================
Part               Result      Time      What it ran
=================  ==========  ========  =====================================================================
layout             passed      630 s     ``make synth final-gate gds``
signoff            passed      3,942 s   ``signoff run signoff/alaotra_cf.toml -j 4 --record``
hold_agreement     listed      11 s      ``make check-hold-agreement``: 0.763 ps at worst, against 0.5 ps
equivalence        passed      37 s      ``make equiv``: synthesized and final netlists proved equal to the RTL
reset              passed      3 s       ``make check-reset`` on the RTL and the synthesized netlist
scan_shift         passed      13 s      ``make check-scan`` through all 16 chains of the final netlist
reset_final        passed      4 s       ``make check-reset-netlist`` on the final netlist
clock              passed      13 s      ``make check-clock`` on the final layout at SS and FF, window 0 to 10 ps
targets            passed      7 s       ``make targets``: 1.05% hold cells, 2.67% SLVT
pin_order          passed      2 s       ``make check-pin-order`` against release 1.1's report
floorplan          passed      21 s      ``make ci-floorplan``: floorplan, scan targets and scan order
spares             passed      6 s       ``make check-spares``: 1.28% spare share, worst flop 35.4 um
failing_cases      passed      105 s     ``make check-cases equiv-case check-hold-agreement-case``
=================  ==========  ========  =====================================================================

From the sign-off report: setup +9.0 ps at SS and hold +0.4 ps at FF in both modes, with the 10 ps
of SRAM latency carried, every electrical item, clock and port skew (10.3 ps), 279.17 mW at the workload (236.97 mW
of it in the banks), 1.72% of drop on ``VSS`` (1.11% on ``VDD``), DRC with 0 judged markers (90,011 markers in the 13
rules that stock blocks break too, on 160 of the 800 windows), LVS clean, coverage 99.5% of lines and 98.5% of
branches, and 28 of 30 mutants and 18 of 20 in control logic caught, the survivors being 6, 21, 106 and 108 as before.
The ``hold_agreement`` part failed as listed: the flow reads the inputs of 17 banks up to 0.76 ps better than
sign-off (``release_1.3_hold_agreement.rst``).

Release bars
------------

The layout of this clone was built on commit c804520 and the clone then moved to faba02a, which changes only
``runs/signoff.csv``, so no stage ran again.
The ``--release`` run on commit faba02a ended with:

::

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS alaotra_cf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``report.json`` has ``release: true``.
``signoff/pending`` holds only the project's own row ``hold_agreement``, which sign-off does not judge.

Before and after
----------------

Release 1.2's figures are those of its clean ``make signoff`` (``release_1.2.rst``) and of its committed hand-off
reports; release 1.3's come from the clean ``make signoff`` of commit fb9b889, the hand-off reports of the same layout
and ``scripts/leakage_report.tcl`` on it.

=======================================  ===============================  ===================================
Figure                                   Release 1.2                      Release 1.3
=======================================  ===============================  ===================================
Cells (without fill and taps)            97,845                           101,423, of which 1,887 spares
Standard-cell area                       16,512.77 um2                    16,614.08 um2 without the spares
Spare cells                              none                             213.09 um2, 1.28%, 37 clusters
Worst flop to nearest spare cluster      none                             35.4 um
Hold cells, all                          775, 64.17 um2, 0.39%            2,275, 176.27 um2, 1.05%
Hold cells at bank inputs                201, 11.85 um2                   1,532, 112.05 um2
Hold cells at scan inputs                79, 5.50 um2                     70, 5.06 um2
Hold cells behind input ports            134, 13.21 um2                   152, 15.45 um2
Hold cells ahead of output ports         0                                0
Hold cells elsewhere                     361, 33.61 um2                   521, 43.71 um2
RVT, LVT, SLVT share of cells            90.5%, 6.9%, 2.60%               92.1%, 5.2%, 2.67%
Standard-cell leakage at TT              0.0773 mW                        0.0804 mW
SRAM latency window (hold, read setup)   0 to 3.2 ps                      0 to 10.4 ps in sign-off
                                                                          (0 to 11.1 ps in the flow)
Flow and sign-off hold, 100 worst ends   up to 2.9 ps apart               up to 0.76 ps apart
Setup slack at SS (sign-off)             +7.0 ps                          +9.0 ps
Hold slack at FF (sign-off)              +1.1 ps                          +0.4 ps, with 10 ps carried
Power at the workload, TT                278.8 mW                         279.2 mW
Standard cells' share of that power      41.8 mW                          42.2 mW
Skew, late at SS and early at FF         54.2 ps, 37.8 ps                 51.1 ps, 36.5 ps
Insertion delay, SS and FF               307.2 ps, 196.8 ps               338.8 ps, 226.7 ps
Static IR drop, worse rail               1.72% (12.1 mV)                  1.72% (12.1 mV)
DRC, LVS                                 0 judged markers, pass           0 judged markers, pass
=======================================  ===============================  ===================================

Release 1.2's window and flow-against-sign-off figures were measured on its final layout with release 1.3's
constraints and scripts (``release_1.3_hold_agreement.rst``, ``doc/integration.rst``, Clock); its hold slack of +1.1
ps carried no latency.
The skew and every figure through a bank are estimates on the bank's typical-only view.
The hold cells at the bank inputs are what the 10 ps of latency costs, and the extraction that now matches sign-off's
adds to them where the router's own extraction had read hold too well.

What was not run
----------------

- The metal-only ECO that the spares are for; ``doc/layout.rst`` describes it.
- The hand-off views were not read again by a top (``views_usage.rst`` holds that run for release 1.0's views).
- No fast-RC or slow-RC extraction, as in the earlier releases.
- Sign-off's DRC ran on 160 of the die's 800 windows.
- The new user's commands of the README were not run as a sequence of their own; each of them ran in one of these
  clones.
