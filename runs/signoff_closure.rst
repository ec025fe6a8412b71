Clean sign-off of the frozen design in its fixed outline
========================================================

The locked limits fix the outline with a goal on ``die_area_um2`` between 77,700 and 77,800 um2, which the die of
393.552 x 197.64 um (77,782 um2) meets; commit f663872 took them unchanged.
``make signoff`` then ran once from a clean clone of commit 6053403, with an empty build folder (``build`` a link to
a new folder under ``/var/cache``), on 15 cores, beside the release run of ``release_1.0.rst`` on a second clean clone
of the same commit.
It rebuilt every stage from the RTL to the GDS, ran ``signoff run signoff/alaotra_cf.toml -j 4 --record`` (signoff
1.6d), and then every own check of the project, each as one part, timed and logged in ``build/signoff_parts/``.
``build/signoff_parts/commit.txt`` holds ``60534036ce2a842e9079e707a71d1788755ce8f4`` and no uncommitted change.

Verdict
-------

``make signoff`` exited 0 after 4,275 s (21:36:47 to 22:48:02 UTC), with every part passed.
The last lines of ``build/signoff_parts/signoff.log``:

::

   PASS  drc          3 of 3 items passed, 3770 s
           note: 88899 markers lie in 13 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 3860 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_probe_rate_pct=91.3 bench_insert_rate_pct=57.9 bench_conflict_free_latency_cycles=13
   synth_cells=87343 die_area_um2=77782 core_area_um2=76509 cell_area_um2=17157 wire_length_um=1.0565e+06
   power_mw=281.25 period_ns=0.714 setup_slack_ns=0.010257 hold_slack_ns=0.006607 timed_endpoints=1.0071e+05
   exceptions=2 excepted_endpoints=0
   SIGNOFF PASS alaotra_cf: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

and of the make output:

::

   verdict: SIGNOFF PASS alaotra_cf: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   make signoff: every part passed

``--record`` wrote ``runs/signoff.csv`` again with the same 15 rows, byte for byte, as commit 37e0c7b committed from the
run of commit 4d1f027, so the file in the repository is the one sign-off wrote in this run.
The record check is N/A in a run with ``--record``, which writes the figures and compares none; the release run of
the same commit compared all 17 items against the file and passed them (``release_1.0.rst``).

Parts
-----

Each part is one command of the ``signoff`` rule in the ``Makefile``, run in this order whatever the state of the one
before; ``build/signoff_parts/parts.tsv`` holds the times:

=============  ======  ========  =====================================================================================
Part           State   Time (s)  What it runs
=============  ======  ========  =====================================================================================
layout         passed  210       ``make synth final-gate gds``: synthesis, every layout stage with its gate, the GDS
signoff        passed  3,872     ``signoff run signoff/alaotra_cf.toml -j 4 --record``
equivalence    passed  39        ``make equiv``: the synthesized and the final netlist against the RTL
reset          passed  3         ``make check-reset``: the four-state reset simulation on the RTL
scan_shift     passed  9         ``make check-scan`` on the final DEF: a pattern through all 16 chains
reset_final    passed  3         ``make check-reset-netlist`` on the final scan netlist
clock          passed  22        ``make check-clock``: skew and insertion delay over every flop and bank clock pin,
                                 after the tree, routing and the final stage, at SS and FF
targets        passed  6         ``make targets``: hold-buffer and SLVT shares of the final DEF
floorplan      passed  10        ``scripts/check_floorplan.py`` on the final DEF: outline, banks, pins, scan, utilization
failing_cases  passed  101       ``make check-cases equiv-case``: each own check on its bad input, which must fail
=============  ======  ========  =====================================================================================

The failing-cases part passes only when every case fails as it must, the equivalence case included.

Sign-off's own checks, each with its time from the start of the sign-off part:

==============================================================  ==========================================================
Checks                                                          State and time (s)
==============================================================  ==========================================================
size, placement, structure, design, grid, crossings, macros      PASS at 50, 53, 74, 86, 115, 168, 170
lvs, rtl, electrical, parasitics, slack, corners, coverage       PASS at 374, 532, 817, 821, 824, 824, 824
equiv, power, bench, ir, routing                                 PASS at 903, 1103, 1435, 1666, 2008
exceptions, constrained, clocks, sdc, gatesim                    PASS at 2593, 2594, 2594, 2594, 2773
drc, mutants, goals                                              PASS at 3770, 3860, 3860
lock, frozen, antenna, rebuilt, levels, faults, record           N/A
==============================================================  ==========================================================

Sign-off gave these reasons for N/A: no locked limits beside the checkout (lock), the configuration freezes
nothing (frozen), the kit has no antenna rules (antenna), no committed view is listed (rebuilt), no macro is a
hardened block (levels), no fault of the project's own is listed (faults), and the figures were written, not compared
(record).

The clean clone has no locked limits beside it, so sign-off's ``lock`` check had nothing to compare there (N/A).
The same commit's working checkout, which has the lock beside it, passed it:
``signoff run signoff/alaotra_cf.toml --only lock --out build/signoff-lock`` gave ``PASS  lock  2 of 2 items passed``
and ``signoff lock`` gave ``LOCK PASS`` (0 of 1 locked files missing or changed).

Figures before and after
------------------------

Every figure that both runs give is the same; the final DEF is byte-identical (SHA-256 ``21d7c37d840ac3b0...``) to that
of commit 4d1f027, and of every layout since commit 9a31a38.
Sign-off's figures come from ``build/signoff/alaotra_cf/report.json``, the own ones from the part logs:

=====================================================  ====================  ====================  =================
Figure                                                 4d1f027               6053403 (this run)    Source
=====================================================  ====================  ====================  =================
Setup slack, worst (func, SS)                          +10.3 ps              +10.3 ps              slack
Setup slack at TT, FF                                  --                    +120.3, +177.1 ps     slack
Hold slack, worst (func, FF)                           +6.6 ps               +6.6 ps               slack
Hold slack at SS, TT                                   --                    +22.8, +11.7 ps       slack
Port skew (func, SS)                                   9.2 ps                9.2 ps                clocks
Static IR drop, worse rail (VSS)                       1.72%                 1.72% (12.1 mV)       ir, estimate
Power at the workload (TT)                             281.3 mW              281.3 mW              power, estimate
Cells (synthesis), cell area                           87,343, 17,157 um2    87,343, 17,157 um2    size, record
Die area                                               77,782 um2            77,782 um2            goals
Line, branch coverage                                  99.3%, 98.3%          99.3%, 98.3%          coverage
Mutants caught, all and control                        28 of 30, 18 of 20    28 of 30, 18 of 20    mutants
DRC markers judged, stock markers not judged           0, 88,899             0, 88,899             drc
Skew over flops and bank clock pins, SS late           43.2 ps               43.2 ps               clock part
Insertion delay, SS late                               317.2 ps              317.2 ps              clock part
Skew and insertion delay, FF early                     --                    33.7 ps, 208.8 ps     clock part
Hold buffers, SLVT cells                               3.10%, 2.66%          3.10%, 2.66%          targets part
Placed utilization over the L                          --                    69.1%                 floorplan part
Wall time of the whole sign-off                        115 min               65 min (3,872 s)      signoff part
=====================================================  ====================  ====================  =================

A dash marks a figure that the record of commit 4d1f027 (``signoff_full.rst``) does not give.
The own figures of the 4d1f027 column come from ``make final`` at commit 9a31a38 and ``make targets`` on the same
layout; the clock part measures the skew from the clock pins of the banks, whose view has no internal clock latency,
so the skew is an estimate.
The wall time fell with the same checks at the same ``-j 4``, although a second sign-off run and the new user's
commands ran beside this one; the cause was not looked into.

Burn-down
---------

Every part passed in the first clean run, so no class of violation was left to burn down, and no RTL, constraint,
floorplan, tree or repair setting changed.
Setup and hold keep the margins of commit 4d1f027.

What was not run
----------------

- No ``--release`` run in this checkout: it ran on a second clean clone of the same commit (``release_1.0.rst``).
- Extraction is the flow's one RC for every corner; no fast-RC or slow-RC extraction was run.
- The IR drop is the block's own, fed from ideal supplies at its M9 pins; the top's bumps are not known.
- Sign-off's DRC runs the deck on 160 of the die's 800 windows.
- Every bank figure rests on the bank's typical-only view, with no internal clock latency and abstract power, and is
  an estimate.
- The scan shift simulation flushes all 16 chains; no test pattern set or fault coverage was generated.
- The testbench runs ``LANES`` = 3 only.
- ``make views`` and ``make handoff`` are not parts of ``make signoff``; ``make handoff`` ran after it in the same
  checkout (``release_1.0.rst``).
