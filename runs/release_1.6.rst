Release 1.6
===========

Release 1.6 is commit 7e155ee.
It lays the block out again from synthesis with the probe admission rule mended for every batch size, beat shape and
input rate (``release_1.6_development.rst``).
Its code and layout files are those of commit 226cb38, on which the clean ``make signoff`` and CI ran; the commits
after it add ``runs/signoff.csv`` (7e155ee), the hand-off reports, documents and run records.
``runs/signoff.csv`` was written by a ``--record`` run of the bench, size, slack, power, goals, placement, routing,
constrained and exceptions checks in the working tree at aea8e4e, whose final DEF equals the clean clone's; the clean
run's ``--record`` wrote the same file byte for byte.
The clean clones ran on 2026-12-24, each with an empty build folder of its own under ``/var/cache``, on one machine of
15 cores and 47 GB, and each beside the locked limits, so that sign-off's ``lock`` check was judged.

==============================  ==========================================  ====================  ==============
Clone and commit                Commands                                    Time                  Result
==============================  ==========================================  ====================  ==============
``rel16``, 226cb38              ``make signoff``                            6,272 s               exit 0
``ci16``, 226cb38               ``bash .ci/run``, with an empty ``HOME``    2,017 s               16 passed,
                                                                                                  0 failed
working tree, 7e155ee           the ``--release`` run                       5,196 s               exit 0
==============================  ==========================================  ====================  ==============

The runs went side by side in part.
The ``--release`` run is ``signoff run signoff/alaotra_cf.toml -j 4 --release`` on the working tree's layout, which
was built at c699b9b and whose final DEF has the same SHA-256 as the clean clones' (``6b64776e2d9925b9...``).

Clean sign-off
--------------

::

   verdict: SIGNOFF PASS alaotra_cf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   make signoff: every part passed or failed as listed in signoff/pending

=================  ==========  ========  =====================================================================
Part               Result      Time      What it ran
=================  ==========  ========  =====================================================================
layout             passed      940 s     ``make synth final-gate gds``: DEF ``6b64776e...``
signoff            passed      5,126 s   ``signoff run signoff/alaotra_cf.toml -j 4 --record``
hold_agreement     listed      13 s      ``make check-hold-agreement``: 0.776 ps at worst, against 0.5 ps
equivalence        passed      37 s      ``make equiv``: synthesized and final netlists proved equal to the RTL
reset              passed      2 s       ``make check-reset`` on the RTL and the synthesized netlist
scan_shift         passed      9 s       ``make check-scan`` through all 16 chains of the final netlist
reset_final        passed      3 s       ``make check-reset-netlist`` on the final netlist
clock              passed      10 s      ``make check-clock``: skew 45.4 and 36.4 ps, insertion 337.8 and
                                         224.1 ps at SS and FF, window 0 to 10 ps met at both
targets            passed      5 s       ``make targets``: 1.37% hold cells, 2.28% SLVT
pin_order          passed      2 s       ``make check-pin-order`` against release 1.1's report
floorplan          passed      19 s      ``make ci-floorplan``: floorplan, scan targets and scan order
spares             passed      6 s       ``make check-spares``: 1.241% spare share, worst flop 33.0 um
failing_cases      passed      100 s     ``make check-cases equiv-case check-hold-agreement-case``
=================  ==========  ========  =====================================================================

Every sign-off check passed: lock, placement, size, structure, design, grid, equiv, lvs, crossings, macros, bench,
parasitics, electrical, slack, corners, power, rtl, coverage, ir, routing, gatesim, exceptions, constrained, clocks,
sdc, drc, mutants and goals.
Its figures include setup +4.4 ps at SS and hold +0.7 ps at FF in the ``func`` mode, setup +3.31 ns at SS in the
``shift`` mode, port skew 18.3 ps, 278.4 mW at TT of which 237.0 mW in the banks, 1.72% of static drop (12.1 mV, on
``VSS``), 0 DRC markers judged, lines 99.5% and branches 98.6%, mutants 28 of 30 and 18 of 20 in control, a probe rate
of 83.6% and 11.8 s of RTL simulation over the twelve runs.
The worst setup path runs in the insert engine (``u_engine.context_data[39]`` to ``u_engine.victim_loc[0]``), and the
worst hold end is a bank input (``u_xbar.g_bank[16]``, ``addr_in[3]``) with 10 ps of SRAM latency carried.
The ``hold_agreement`` part was run again and failed as before, by 0.776 ps at
``u_xbar.g_bank[16].u_slice.u_sram.u_ram/addr_in[0]`` against the limit of 0.5 ps (mean difference 0.28 ps), so it
stays listed with its ``tool:`` reason.
It was tried again on the same layout in the working tree at commit aa2472b, with a new
``signoff run signoff/alaotra_cf.toml -j 4 --only slack`` (``PASS slack 36 of 36 items passed, 543 s``, setup
+4.4 ps, hold +0.67 ps) and ``make check-hold-agreement`` on that run's FF table, and gave 0.776 ps at the same end.
The ``failing_cases`` part prints the hold comparison's own failing case (1.776 ps against 0.5 ps), which is the case
failing as it should.

Release bars
------------

The ``--release`` run on the working tree at 7e155ee, whose final DEF equals the clean clone's, ended with:

::

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS alaotra_cf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

and ``report.json`` gives ``"release": true``.

Its ``record`` check compared the run's figures with the ``runs/signoff.csv`` of that commit.
Files outside the code and layout (documents, run records and the hand-off reports) were committed while it ran.

Before and after
----------------

Release 1.5's figures are those of its clean ``make signoff`` (``release_1.5.rst``); release 1.6's are from this clean
``make signoff`` and its layout.

============================================  ===========================  ============================================
Item                                          Release 1.5                  Release 1.6
============================================  ===========================  ============================================
Latency after a stall, one-key batches        14 edges                     12 edges
Latency after a burst, two-key batches        15 edges                     12 edges
Latency in mixed traffic, seed 31             6 of 3,391 keys over 13      every key at 12 or 13 edges
Sustained probe rate, random keys             82.1%                        83.6%
Arm queue entries                             6                            5
Setup at SS, hold at FF, sign-off             +8.5 ps, +0.7 ps             +4.4 ps, +0.7 ps
Cells, synthesized and placed                 87,412, 103,309              86,867, 102,274
Standard-cell area without the spares         16,842.23 um2                16,702.53 um2
Hold cells (share, at bank inputs)            3,004 (1.43%, 2,030)         2,796 (1.37%, 2,128)
Skew, insertion at SS (clock report)          50.5 ps, 354.7 ps            45.4 ps, 337.8 ps
Port skew                                     24.2 ps                      18.3 ps
Power at the workload, TT                     278.1 mW, 41.1 mW in cells   278.4 mW, 41.4 mW in cells
IR drop, DRC, LVS                             1.72%, 0 judged, pass        1.72%, 0 judged, pass
Spares                                        1,887 in 37 clusters         1,836 in 36 clusters, 33.0 um
Line and branch coverage, mutants             99.5%, 98.6%; 28/30, 18/20   99.5%, 98.6%; 28/30, 18/20
============================================  ===========================  ============================================

What was not run or is weak
---------------------------

- The ``--release`` run used the working tree's build, not a clean clone; its final DEF equals the clean clone's.
- The two- and four-lane figures come from ``make bench-lanes`` on a copy of the top, outside sign-off.
- The views were written by ``make handoff`` in the working tree, whose layout equals the clean clone's; no top read
  them again.
- The latency bound after a backlog is checked by simulation, not proved; the mixed-traffic phase catches release
  1.5's fault at about half of its seeds at three lanes, and its seed in the bench was chosen where it does.
- Setup at SS has 4.4 ps left, against 8.5 ps in release 1.5, on a path of the insert engine that the change did not
  touch.
