Release 1.5
===========

Release 1.5 is commit dedbc1a (``dedbc1a563c70173a7a1de514741e5339d05780b``).
It lays the block out again from synthesis with the mended stream arbiter and probe admission, release 1.4's
duplicates bit in the RTL, the SRAM's derated checks and ``scan_en`` timed in the shift mode
(``release_1.5_development.rst``).
Its code and layout files are those of commit be938b1, on which the clean ``make signoff`` and CI ran; the commits
after it add ``runs/signoff.csv`` (dedbc1a), the hand-off reports, documents and run records.
``runs/signoff.csv`` was written by a ``--record`` run of the bench, size, slack, power, goals, placement, routing,
constrained and exceptions checks in the working tree at be938b1, whose final DEF equals the clean clone's; the clean
run's ``--record`` wrote the same file byte for byte.
The clean clones ran on 2026-12-23, each with an empty build folder of its own under ``/var/cache``, on one machine of
15 cores and 47 GB, and each beside the locked limits, so that sign-off's ``lock`` check was judged.

==============================  ==========================================  ====================  ==============
Clone and commit                Commands                                    Time                  Result
==============================  ==========================================  ====================  ==============
``rel15b``, be938b1             ``make signoff``                            5,573 s               exit 0
``ci15b``, be938b1              ``bash .ci/run``, with an empty ``HOME``    1,708 s               16 passed,
                                                                                                  0 failed
working tree, dedbc1a           the ``--release`` run                       4,727 s               exit 0
==============================  ==========================================  ====================  ==============

The runs went side by side in part.
The ``--release`` run is ``signoff run signoff/alaotra_cf.toml -j 4 --release`` on the working tree's layout, which
was built at be938b1 and whose final DEF has the same SHA-256 as the clean clones' (``d6ac197bc2417696...``).
A first clean ``make signoff`` and CI on commit 94e33e9 were stopped or superseded: the clock report failed the skew
at SS by 0.9 ps (60.9 ps, banks 18 and 19 leading their registers by 32 ps), CI failed its clock step on the same
figure (15 passed, 1 failed), and commit be938b1 mended the bank clock buffers' sizing
(``release_1.5_development.rst``).

Clean sign-off
--------------

::

   verdict: SIGNOFF PASS alaotra_cf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   make signoff: every part passed or failed as listed in signoff/pending

=================  ==========  ========  =====================================================================
Part               Result      Time      What it ran
=================  ==========  ========  =====================================================================
layout             passed      797 s     ``make synth final-gate gds``: DEF ``d6ac197b...``
signoff            passed      4,538 s   ``signoff run signoff/alaotra_cf.toml -j 4 --record``
hold_agreement     listed      18 s      ``make check-hold-agreement``: 0.775 ps at worst, against 0.5 ps
equivalence        passed      45 s      ``make equiv``: synthesized and final netlists proved equal to the RTL
reset              passed      3 s       ``make check-reset`` on the RTL and the synthesized netlist
scan_shift         passed      11 s      ``make check-scan`` through all 16 chains of the final netlist
reset_final        passed      4 s       ``make check-reset-netlist`` on the final netlist
clock              passed      11 s      ``make check-clock``: skew 50.5 and 41.7 ps, insertion 354.7 and
                                         235.1 ps at SS and FF, window 0 to 10 ps met at both
targets            passed      5 s       ``make targets``: 1.43% hold cells, 2.38% SLVT
pin_order          passed      3 s       ``make check-pin-order`` against release 1.1's report
floorplan          passed      20 s      ``make ci-floorplan``: floorplan, scan targets and scan order
spares             passed      6 s       ``make check-spares``: 1.265% spare share, worst flop 34.1 um
failing_cases      passed      111 s     ``make check-cases equiv-case check-hold-agreement-case``
=================  ==========  ========  =====================================================================

Every sign-off check passed: lock, placement, size, structure, design, grid, equiv, lvs, crossings, macros, bench,
parasitics, electrical, slack, corners, power, rtl, coverage, ir, routing, gatesim, exceptions, constrained, clocks,
sdc, drc, mutants and goals.
Its figures include setup +8.5 ps at SS and hold +0.7 ps at FF in the ``func`` mode, setup +3,322 ps at SS in the
``shift`` mode (``scan_en`` into the scan flops and clock gates), port skew 24.2 ps, 278.1 mW at TT of which 237.0 mW
in the banks, 1.72% of static drop (12.1 mV), 0 DRC markers judged, lines 99.5% and branches 98.6%, and mutants 28 of
30 and 18 of 20 in control.
The ``hold_agreement`` part was run again and failed as before, by 0.775 ps at
``u_xbar.g_bank[10].u_slice.u_sram.u_ram/addr_in[0]`` against the limit of 0.5 ps (mean difference 0.12 ps), so it
stays listed with its ``tool:`` reason.

Release bars
------------

The ``--release`` run on the working tree at dedbc1a, whose final DEF equals the clean clone's, ended with:

::

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS alaotra_cf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

and ``report.json`` gives ``"release": true``.
Its ``record`` check compared the run's figures with the ``runs/signoff.csv`` of that commit.
Files outside the code and layout (documents, run records, the hand-off reports and the pending list's reason text)
were committed while it ran.

Before and after
----------------

Release 1.4's figures are those of its clean ``make signoff`` (``release_1.4.rst``); release 1.5's are from this clean
``make signoff`` and its layout.

============================================  ===========================  ============================================
Item                                          Release 1.4                  Release 1.5
============================================  ===========================  ============================================
Tied batches and a waiting build side         a probe batch went first     order of first beats, probe first in a tie
Latency after a 150-edge stall, full rate     42 to 43 edges               12 to 13 edges
Latency after 1,500 keys with conflicts       13 to 15 edges               12 to 13 edges
Sustained probe rate, random keys             91.3%                        82.1%
SRAM setup and hold requirement               50 ps                        55 ps (derated)
``scan_en``                                   timed in no mode             ``shift`` mode, +3,322 ps setup at SS
Setup at SS, hold at FF, sign-off             +3.0 ps, +0.4 ps             +8.5 ps, +0.7 ps
Cells, synthesized and placed                 87,082, 101,423              87,412, 103,309
Standard-cell area without the spares         16,614.08 um2                16,842.23 um2
Hold cells (share, at bank inputs)            2,275 (1.05%, 1,532)         3,004 (1.43%, 2,030)
Skew, insertion at SS (clock report)          51.1 ps, 338.8 ps            50.5 ps, 354.7 ps
Power at the workload, TT                     279.2 mW, 42.2 mW in cells   278.1 mW, 41.1 mW in cells
IR drop, DRC, LVS                             1.72%, 0 judged, pass        1.72%, 0 judged, pass
Spares                                        12 of 1,887 used             1,887 free, 1.27%, 34.1 um
Line and branch coverage, mutants             99.5%, 98.5%; 28/30, 18/20   99.5%, 98.6%; 28/30, 18/20
============================================  ===========================  ============================================

What was not run or is weak
---------------------------

- The ``--release`` run used the working tree's build, not a clean clone; its final DEF equals the clean clone's.
- The four-lane figures come from a copy of the top with its default ``LANES`` changed, outside sign-off.
- The views were written by ``make handoff`` in the working tree at dedbc1a, whose layout equals the clean clone's;
  no top read them again.
- The sustained rate at three lanes is 2.1 points above its floor.
