Release 1.0
===========

Release 1.0 is commit 6053403 (``60534036ce2a842e9079e707a71d1788755ce8f4``).
Four clean clones of it ran on 2026-12-21, each with an empty build folder of its own under ``/var/cache``, side by
side on one machine of 15 cores and 47 GB:

==============================  ==========================================================  =========  ==============
Clone                           Commands                                                    Time       Result
==============================  ==========================================================  =========  ==============
``release-6053403``             ``make signoff``, then ``make handoff``                     4,275 s,   exit 0, 0
                                                                                            35 s
``rehearsal-6053403``           ``make synth final-gate gds``, then                         202 s,     exit 0, 0
                                ``signoff run signoff/alaotra_cf.toml -j 4 --release        3,886 s
                                --out build/signoff-release``
``newuser-6053403``             the new user's commands of the README, with an empty        358 s      every step
                                ``HOME``                                                    in all     exit 0
``ci-6053403``                  ``bash .ci/run``, with an empty ``HOME``                    973 s      14 passed,
                                                                                                       0 failed
==============================  ==========================================================  =========  ==============

The final DEF of every clone has the same SHA-256 (``21d7c37d840ac3b0...``), that of every layout since commit
9a31a38.

Clean sign-off
--------------

``make signoff`` rebuilt every stage and ran the whole sign-off with ``--record`` and every own check, each part
passing (``signoff_closure.rst``):

::

   verdict: SIGNOFF PASS alaotra_cf: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   make signoff: every part passed

Release bars
------------

The release run read the layout that its own clone built, and ``runs/signoff.csv`` as committed at 6053403, which the
clean run's ``--record`` wrote again unchanged.
Its ``report.json`` has ``"release": true`` and nothing in ``not_run``.
Its last lines:

::

   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_probe_rate_pct=91.3 bench_insert_rate_pct=57.9 bench_conflict_free_latency_cycles=13
   synth_cells=87343 die_area_um2=77782 core_area_um2=76509 cell_area_um2=17157 wire_length_um=1.0565e+06
   power_mw=281.25 period_ns=0.714 setup_slack_ns=0.010257 hold_slack_ns=0.006607 timed_endpoints=1.0071e+05
   exceptions=2 excepted_endpoints=0
   SIGNOFF PASS alaotra_cf: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Every check that the clean run passed passed here too, with the same figures, and the record check compared each of
the 17 recorded items within its tolerance.
No release bar failed, so ``signoff/pending`` gains no row.
It holds one row of the project's own, ``lock_cells``, which is no sign-off key: the locked planned size of 170,000
cells is twice the specification's 85,000, and the size check is held to the lock as it stands (87,019 cells, buffers
and ties aside).

Neither clone had the locked limits beside it, so both runs gave ``lock`` N/A.
The working checkout of the same commit, which has the lock beside it, compared it:

::

   $ signoff run signoff/alaotra_cf.toml --only lock --out build/signoff-lock
   PASS  lock         2 of 2 items passed, 0 s
   $ signoff lock
   pass files: 0 of 1 locked files are missing or changed
   LOCK PASS

Hand-off reports
----------------

``make handoff`` ran in the clean sign-off's clone after ``make signoff`` and wrote the views into
``build/layout/views/`` and the reports into ``handoff/``, each headed
``written by make handoff (SCRIPT) from build/layout/5_final.def of commit 6053403``.
They are committed as written, and the new user's clone wrote the same five files byte for byte.

New user's commands
-------------------

The README's commands ran in order in a clean clone, from a script with ``HOME`` set to a new empty folder, each
logged on its own:

====  ====================================================================  =====  =======
Step  Command                                                               Exit   Time
====  ====================================================================  =====  =======
1     ``mkdir -p .../newuser-build && ln -sfn .../newuser-build build``      0      0 s
2     ``make synth``                                                        0      17 s
3     ``make final gds``                                                    0      206 s
4     ``make handoff``                                                      0      34 s
5     ``make equiv``                                                        0      42 s
6     ``make checks check-cases targets``                                   0      59 s
====  ====================================================================  =====  =======

The build folder of step 1 was ``/var/cache/alaotra-cf/newuser-build``, in place of the README's
``/var/cache/alaotra-cf/build``, which the working checkout uses.
Steps 7 and 8, ``make signoff`` and the release run, are the two runs above.
Step 9, ``bash .ci/run``, ran in a fourth clone as root, with ``HOME`` set to a new empty folder and no other
variable than ``PATH``, ``FLOW_HOME``, ``PDK_ROOT`` and ``PYTHON_EXE``.
It ended with ``0 failed as listed in signoff/pending`` and ``14 passed, 0 failed``, exit 0.
Its function step gave ``lock`` N/A for the same reason as the sign-off runs.
Every step ran beside the two sign-off runs, so the times are longer than on an idle machine.
No step needed a fix.

What was not run
----------------

- No fast-RC or slow-RC extraction: one RC serves every corner, in the views too.
- The IR drop is the block's own, fed from ideal supplies at its M9 pins.
- Sign-off's DRC runs the deck on 160 of the die's 800 windows.
- No test pattern set or fault coverage for the scan chains.
- The testbench runs ``LANES`` = 3 only.
- The views' use by a top (``views_usage.rst``) was run at commits f663872 and 2143455, not again at 6053403, whose
  view scripts and final DEF are the same.

Commits after the release
-------------------------

The commits after 6053403 change only ``README.md``, ``doc/``, ``handoff/`` and ``runs/`` (``git diff --stat
6053403`` names every file), and neither ``make signoff`` nor ``make handoff`` reads any of them: they add the
hand-off reports as written, the records of these runs, the integration notes and the README's Release 1.0 section.
