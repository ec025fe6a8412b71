Release 1.2
===========

Release 1.2 is commit 2ff1c6e (``2ff1c6e17236b2174700225a3a1fb6131babdd65``).
It re-implements release 1.1's function with the scan chains ordered on the clock tree, hold repaired at its cause and a
recovery stage on the routed database (``release_1.2_recovery.rst``).
Its only difference from commit e20cbcc is ``runs/signoff.csv``, which a sign-off run with ``--record`` on the layout
of commit a157378 wrote (commit a157378 to e20cbcc change CI, the stage gate's case, the pictures and which gate CI
holds, and leave the layout as it was).
The clean ``make signoff`` ran on commit e20cbcc, since the ``--release`` run needs the recorded figures in the
commit that it judges, and its own ``--record`` wrote ``runs/signoff.csv`` byte for byte as commit 2ff1c6e holds it.
The clean clones ran on 2026-12-22, each with an empty build folder of its own under ``/var/cache``, side by side on
one machine of 15 cores and 47 GB, and each beside the locked limits and testbench, so that sign-off's ``lock`` check
was judged.

==============================  ==========================================  ====================  ==============
Clone and commit                Commands                                    Time                  Result
==============================  ==========================================  ====================  ==============
``rel12-signoff``, e20cbcc      ``make signoff``, then ``make handoff``     4,352 s, 52 s         exit 0, 0
``rel12-release``, a157378      layout, then the recording run below        371 s, 1,796 s        exit 0, 0
``rel12-release``, 2ff1c6e      layout, then the ``--release`` run below    371 s, 3,886 s        exit 0, 0
``rel12-ci``, e20cbcc           ``bash .ci/run``, with an empty ``HOME``    1,165 s               15 passed,
                                                                                                  0 failed
==============================  ==========================================  ====================  ==============

The layout is ``make synth final-gate gds``.
The recording run is ``signoff run signoff/alaotra_cf.toml -j 8 --only
bench,size,placement,routing,slack,power,constrained,exceptions,electrical,clocks --record``, and the ``--release`` run is
``signoff run signoff/alaotra_cf.toml -j 4 --release --out build/signoff-release``.

The final DEF has the same SHA-256 in both sign-off clones (``1bc56923a4d07162...``), and the layout of commit a157378
that the recorded figures came from gave the same cells, area and hold cells (``scripts/report_targets.py``).
The new user's commands of the README were not run as a sequence of their own; each of them ran in one of these
clones, and the README gives each one's time from there.

Clean sign-off
--------------

``make signoff`` rebuilt the layout, ran the whole sign-off with ``--record`` and every own check:

::

   verdict: SIGNOFF PASS alaotra_cf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   make signoff: every part passed

=================  ==========  ========  =====================================================================
Part               Result      Time      What it ran
=================  ==========  ========  =====================================================================
layout             passed      380 s     ``make synth final-gate gds``
signoff            passed      3,763 s   ``signoff run signoff/alaotra_cf.toml -j 4 --record``
equivalence        passed      45 s      ``make equiv``: synthesized and final netlists proved equal to the RTL
reset              passed      4 s       ``make check-reset`` on the RTL and the synthesized netlist
scan_shift         passed      12 s      ``make check-scan`` through all 16 chains of the final netlist
reset_final        passed      5 s       ``make check-reset-netlist`` on the final netlist
clock              passed      17 s      ``make check-clock`` on the routed and final layouts at SS and FF
targets            passed      5 s       ``make targets``: 0.39% hold cells, 2.60% SLVT
pin_order          passed      2 s       ``make check-pin-order`` against release 1.1's report
floorplan          passed      19 s      ``make ci-floorplan``: floorplan, scan targets and scan order
failing_cases      passed      100 s     ``make check-cases equiv-case``: every own check fails on its bad input
=================  ==========  ========  =====================================================================

From the sign-off report: setup +7.0 ps at SS and hold +1.1 ps at FF in both modes, every electrical item, clock
and port skew, 278.76 mW at the workload, 1.72% of drop on ``VSS`` (1.09% on ``VDD``), DRC with 0 judged markers
(87,191 markers in the 13 rules that stock blocks break too, on 160 of the 800 windows), LVS clean, coverage 99.5% of
lines and 98.5% of branches, and 28 of 30 mutants and 18 of 20 in control logic caught, the survivors being 6, 21,
106 and 108 as before.

Release bars
------------

The ``--release`` run on commit 2ff1c6e ended with:

::

   PASS  record       17 of 17 items passed
   SIGNOFF PASS alaotra_cf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``report.json`` has ``release: true``.
No release bar failed, so ``signoff/pending`` is empty.

Before and after
----------------

Release 1.1's figures are those of its clean ``make signoff`` of commit 9365c9b (``release_1.1.rst``) and of its
committed ``handoff/hold_buffers.txt``; its leakage comes from ``scripts/leakage_report.tcl`` run on its final layout,
rebuilt from commit 9365c9b with ``make synth final gds eco``, and release 1.2's from the same script on the final
layout of the clean ``make signoff``.

=======================================  ===============================  ===============================
Figure                                   Release 1.1                      Release 1.2
=======================================  ===============================  ===============================
Cells (without fill and taps)            106,442                          97,845
Standard-cell area                       17,162.12 um2                    16,512.77 um2
Hold cells, all                          8,855, 531.83 um2, 3.10%         775, 64.17 um2, 0.39%
Hold cells at bank inputs                1,068, 62.80 um2                 201, 11.85 um2
Hold cells at scan inputs                6,434, 377.94 um2                79, 5.50 um2
Hold cells behind input ports            362, 25.11 um2                   134, 13.21 um2
Hold cells ahead of output ports         0                                0
Hold cells elsewhere                     991, 65.99 um2                   361, 33.61 um2
RVT, LVT, SLVT share of cells            74.4%, 23.0%, 2.65%              90.5%, 6.9%, 2.60%
Standard-cell leakage at TT              0.1109 mW                        0.0773 mW
Power at the workload, TT                281.3 mW                         278.8 mW
Standard cells' share of that power      44.3 mW                          41.8 mW
Setup slack at SS (sign-off)             +9.7 ps                          +7.0 ps
Hold slack at FF (sign-off)              +7.2 ps                          +1.1 ps
Skew, late at SS and early at FF         43.2 ps, 33.7 ps                 54.2 ps, 37.8 ps
Insertion delay, SS and FF               317.2 ps, 208.8 ps               307.2 ps, 196.8 ps
Static IR drop, worse rail               1.72% (12.1 mV)                  1.72% (12.1 mV)
DRC, LVS                                 0 judged markers, pass           0 judged markers, pass
=======================================  ===============================  ===============================

The leakage is that of ``scripts/leakage_report.tcl``, the logic cells at TT without fill and taps; sign-off's power
run, which counts fill and taps too, gives 0.101 mW for release 1.2.
The skew and every figure through a bank are estimates on the bank's typical-only view.
The skew grew by 11 ps at SS, where it runs from the earliest bank clock pin (253.0 ps, against 274.0 in release 1.1)
to the latest flop (307.2 ps, against 317.2), and it stays within the 60 ps target with room for 50.6 ps of SRAM
internal latency.

What was not run
----------------

- The hand-off views were not read again by a top (``views_usage.rst`` holds that run for release 1.0's views).
- No fast-RC or slow-RC extraction, as in the earlier releases.
- Sign-off's DRC ran on 160 of the die's 800 windows.
