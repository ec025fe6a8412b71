Release 1.4
===========

Release 1.4 is commit 58c77e9 (``58c77e95a9a375cb4a9b62c51d0b1e568e800bb5``).
It adds the duplicates bit of the status packet as a metal-only ECO on the final layout of release 1.3
(``release_1.4_eco.rst``).
Its code and layout files are those of commit 76c8bc0, on which the clean ``make signoff`` and CI ran; the commits
between them add a picture script option and its picture (ebcafe1), and ``runs/signoff.csv`` with two documents
(58c77e9); the commits after it add documents, the hand-off reports and run records.
``runs/signoff.csv`` was written by the ``--record`` run of the ECO configuration in the working tree at ebcafe1, whose
layout files equal 76c8bc0's; the clean run's ``--record`` wrote the same file byte for byte.
The clean clones ran on 2026-12-23, each with an empty build folder of its own under ``/var/cache``, on one machine of
15 cores and 47 GB, and each beside the locked limits and testbench, so that sign-off's ``lock`` check was judged.

==============================  ==========================================  ====================  ==============
Clone and commit                Commands                                    Time                  Result
==============================  ==========================================  ====================  ==============
``rel14-signoff``, 76c8bc0      ``make signoff``                            9,625 s        exit 0
``rel14-ci``, 76c8bc0           ``bash .ci/run``, with an empty ``HOME``    1,929 s               20 passed,
                                                                                                  0 failed
``rel14-release``, 58c77e9      layout and ECO, then the ``--release`` run  809 s, 3,724 s           exit 0
==============================  ==========================================  ====================  ==============

The three clones ran side by side in part.
The ``--release`` clone's layout and ECO are ``make synth final-gate gds eco``, and its run is
``signoff run signoff/alaotra_cf_eco.toml -j 4 --release --out build/signoff-release``.
The final DEFs have the same SHA-256 in every clone and in the working tree: release 1.3's ``cc22a72247cb3187...``,
the ECO's ``9ad073067e3bb242...``.

Clean sign-off
--------------

``make signoff`` rebuilt release 1.3's layout, signed it off with ``--record`` and ran every own check on it, then ran
the ECO stage, signed the ECO off with ``--record`` and ran every own check on its layout:

::

   release 1.3 verdict: SIGNOFF PASS alaotra_cf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   release 1.4 verdict: SIGNOFF PASS alaotra_cf-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   make signoff: every part passed or failed as listed in signoff/pending

=================  ==========  ========  =====================================================================
Part               Result      Time      What it ran
=================  ==========  ========  =====================================================================
layout             passed      733 s     ``make synth final-gate gds``: release 1.3's layout, DEF ``cc22a722...``
signoff            passed      3,985 s   ``signoff run signoff/alaotra_cf.toml -j 4 --record``
hold_agreement     listed      12 s      ``make check-hold-agreement``: 0.763 ps at worst, against 0.5 ps
equivalence        passed      42 s      ``make equiv``: synthesized and final netlists proved equal to the RTL
reset              passed      3 s       ``make check-reset`` on the RTL and the synthesized netlist
scan_shift         passed      9 s       ``make check-scan`` through all 16 chains of the final netlist
reset_final        passed      4 s       ``make check-reset-netlist`` on the final netlist
clock              passed      10 s      ``make check-clock`` on the final layout at SS and FF, window 0 to 10 ps
targets            passed      5 s       ``make targets``: 1.05% hold cells, 2.67% SLVT
pin_order          passed      2 s       ``make check-pin-order`` against release 1.1's report
floorplan          passed      25 s      ``make ci-floorplan``: floorplan, scan targets and scan order
spares             passed      7 s       ``make check-spares``: 1.28% spare share, worst flop 35.4 um
failing_cases      passed      114 s     ``make check-cases equiv-case check-hold-agreement-case``, with the
                                         clock report's skewed case now ending with exit 1
eco_layout         passed      171 s     ``make eco``: the ECO stage, its gate and GDS, DEF ``9ad07306...``
eco_signoff        passed      3,851 s   ``signoff run signoff/alaotra_cf_eco.toml -j 4 --record``
eco_equivalence    passed      88 s      ``make eco-equiv eco-equiv-case``: equal to the patched RTL (exit 0),
                                         and the inverted-output case not equal (exit 1)
eco_reset          passed      2 s       ``make eco-reset`` on the patched RTL
eco_scan_shift     passed      10 s      ``make eco-scan`` through all 16 chains of the ECO's netlist
eco_reset_final    passed      8 s       ``make eco-reset-final`` on the ECO's netlist
eco_clock          passed      11 s      ``make eco-clock``: skew 51.1 and 36.5 ps, insertion 338.8 and 226.7 ps
eco_targets        passed      5 s       ``make eco-targets``: 1.05% hold cells, 2.67% SLVT
eco_pin_order      passed      2 s       ``make check-pin-order`` on the ECO's layout
eco_floorplan      passed      17 s      ``make ci-floorplan`` on the ECO's layout
eco_spares         passed      4 s       ``make eco-spares``: 12 used, free share 1.271%, free reach 35.43 um
eco_masks          passed      505 s     ``make eco-masks check-mask-case``: the release's GDS equal to itself,
                                         12 layers changed by the ECO, and an added active square found
=================  ==========  ========  =====================================================================

Release 1.3's ``hold_agreement`` part was run again and failed as before, by 0.763 ps at
``u_xbar.g_bank[10].u_slice.u_sram.u_ram/addr_in[2]`` against the limit of 0.5 ps, so it stays listed with its
``tool:`` reason.

Release bars
------------

The ``--release`` run on the ECO configuration at 58c77e9, after ``make synth final-gate gds eco`` in its own clone,
ended with:

::

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS alaotra_cf-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

and ``report.json`` gives ``"release": true``.
Its ``record`` check compared the run's figures with the ``runs/signoff.csv`` of that commit.

Before and after
----------------

Release 1.3's figures are those of its clean ``make signoff`` (``release_1.3.rst``); release 1.4's are the ECO
configuration's in this clean ``make signoff``, and the rest from its layout.

============================================  ===========================  ============================================
Item                                          Release 1.3                  Release 1.4
============================================  ===========================  ============================================
Cells added, removed, resized, moved          --                           0, 0, 0, 0 (sign-off ``frozen``)
Nets routed again                             --                           29 of at most 29
Spares used                                   none                         12: 3 SDFHx1, 3 INVx2, 4 AND2x2, 1 OA211x2,
                                                                           1 OR2x2, in clusters 11, 13, 14 and 26
Farthest from a used spare to what it joins   --                           61.5 um (between new gates), 44.1 um to a
                                                                           release cell
Changed masks                                 --                           12: M2 to M7 and V1 to V6
                                                                           (``handoff/mask_changes.tsv``)
Setup at SS, sign-off                         +9.0 ps                      +3.0 ps (target +5, missed)
Hold at FF, sign-off, 10 ps latency carried   +0.4 ps                      +0.4 ps
SRAM latency window                           0 to 10.4 ps in sign-off     0 to 10.4 ps in sign-off
Power at the workload, TT                     279.2 mW, 42.2 mW in cells   279.2 mW, 42.2 mW in cells
Skew, insertion at SS                         51.1 ps, 338.8 ps            51.1 ps, 338.8 ps
IR drop, DRC, LVS                             1.72%, 0 judged, pass        1.72%, 0 judged, pass
Free spares                                   1,887, 1.28%, 35.4 um        1,875, 1.27%, 35.4 um
Line and branch coverage, mutants             99.5%, 98.5%; 28/30, 18/20   99.5%, 98.5%; 28/30, 18/20
============================================  ===========================  ============================================

What was not run or is weak
---------------------------

- Release 1.4's own setup target of +5 ps at SS is missed (``signoff/pending``, ``eco_setup``).
- The ECO's configuration and its ``nets_rerouted`` bound were written after its development runs.
- The views of release 1.4 were written by ``make handoff`` in the working tree at 58c77e9, whose ECO layout equals
  the clean clones'; no top read them again.
