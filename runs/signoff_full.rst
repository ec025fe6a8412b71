Whole sign-off on the frozen design
===================================

After the first whole run (``signoff_first_pass.rst``), the clock gates were sized in the flow (commit 9a31a38), the
bench caught more mutants (commit 77bcaad), and the stage gate joined the route stage's repair buffers to the grid
(commit e51803e).
The whole sign-off then ran twice on the same final layout, each from a clean checkout, with ``make final gds`` and
``signoff run signoff/alaotra_cf.toml -j 4`` (signoff 1.6d):

=========  ==========================  ==========  =====================================================
Commit     Command                     Time        Verdict
=========  ==========================  ==========  =====================================================
301925e    ``signoff run``             128 min     FAIL: 28 passed, ``record`` failed without its file
4d1f027    ``signoff run --record``    115 min     PASS: 28 passed, record written
=========  ==========================  ==========  =====================================================

The final DEF of both checkouts is byte-identical to that of commit 9a31a38, because the stage gate's changes add
reports and join supply pins that the final stage joins anyway.
The first run's last lines:

::

   PASS  mutants      2 of 2 items passed, 7326 s
   PASS  goals        3 of 3 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for alaotra_cf: run once with --record, and commit it
   SIGNOFF FAIL alaotra_cf (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt,
   levels, faults

Every other check passed.
The run with ``--record`` at commit 4d1f027 gave the same figures and wrote ``runs/signoff.csv``, which is committed
as sign-off wrote it:

::

   PASS  slack        36 of 36 items passed, 1765 s
   PASS  clocks       10 of 10 items passed, 4432 s
   PASS  drc          3 of 3 items passed, 6344 s
   PASS  mutants      2 of 2 items passed, 6430 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_probe_rate_pct=91.3 bench_insert_rate_pct=57.9 bench_conflict_free_latency_cycles=13
   synth_cells=87343 die_area_um2=77782 core_area_um2=76509 cell_area_um2=17157 wire_length_um=1.0565e+06
   power_mw=281.25 period_ns=0.714 setup_slack_ns=0.010257 hold_slack_ns=0.006607 timed_endpoints=1.0071e+05
   exceptions=2 excepted_endpoints=0
   SIGNOFF PASS alaotra_cf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The checks that were not applicable had nothing to judge: no frozen database or committed view is listed, the kit
has no antenna rules, the block holds no hardened partition, no fault of the project's own is listed, and the record
had no earlier figures to compare with.

=======================================  ======================  ======================  ==========================
Figure                                   First pass (49025b5)    This layout (301925e)   Note
=======================================  ======================  ======================  ==========================
Setup slack, worst of both modes         +8.5 ps                 +10.3 ps                func, SS
Hold slack, worst of both modes          +6.1 ps                 +6.6 ps                 func, FF
Clock latency, skew (sign-off's)         325.2 ps, 43.3 ps       281.4 ps, 26.1 ps       flops only, no derate
Port skew                                12.2 ps                 9.2 ps
Cell area                                17,386 um2              17,157 um2
Power at the workload                    280.8 mW                281.3 mW                estimate, banks abstract
Static IR drop                           1.72%                   1.72%                   estimate
DRC markers judged, stock markers        0, 89,197               0, 88,899               160 of 800 windows
Mutants caught, all and control          25 of 30, 17 of 20      28 of 30, 18 of 20
=======================================  ======================  ======================  ==========================

The project's own clock report on this layout gives 317.2 ps of insertion delay and 43.2 ps of skew over every flop
and bank clock pin with the derates (``layout_clock_skew.rst``), and ``make targets`` 3.10% hold buffers and 2.66%
SLVT cells.
``make checks`` (reset, scan shift and clock) passed on it at commit 4d1f027, where ``make check-cases`` failed because the reset
check's failing case no longer applied to the RTL. With the case brought up to date, ``make check-cases targets equiv``
passed at commit 5202b44: each case failed as it must, and both netlists were proved equal to the RTL (33 s and 31 s).

What was not checked
--------------------

The items of ``runs/signoff_first_pass.rst`` still hold: IR drop with ideal supplies at the block's pins, DRC on the
deck's sample of windows, and SRAM figures from a typical-only view and abstract power.
No ``--release`` run was made, and the next whole run compares its figures with ``runs/signoff.csv``.

RTL freeze
----------

With this run the RTL is frozen at commit 9b1b8bd, the last commit that changed ``rtl/``.
Its synthesized netlist has 87,375 cells with 13,690 um2 of cell area, which fill 63.0% of the L with the banks.
Commit c6614c6 fixes the outline from it in ``flow/settings/floorplan.tcl`` (``core_width`` 391.392 um), and the final
DEF stayed byte-identical:

======================================  ========================
Item                                    Value
======================================  ========================
Core bounding box (2:1), W x H          391.392 x 195.48 um
Core area of the L                      57,382 um2
Die bounding box                        393.552 x 197.64 um, 77,782 um2
Starting utilization over the L         63.0%
======================================  ========================

A later RTL change needs a reason from a report, a review or a failing test.
