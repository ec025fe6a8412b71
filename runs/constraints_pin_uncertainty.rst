Constraints: both checks' uncertainty at the bank and read register clock pins
================================================================================

Cause
-----

A ``set_clock_uncertainty`` on a pin replaces the clock's uncertainty at that pin.
Up to commit 9f73ab5, ``constraints/common.sdc`` gave the 32 bank clock pins a hold uncertainty alone, the clock's 8 ps
plus the 10 ps of the SRAM's internal clock latency, and the clock pins of the 512 arm read registers
(``u_xbar.g_arm*.u_chain.rd_data*``) a setup uncertainty alone, the clock's 20 ps plus 10 ps.
Both modes, ``func`` and ``shift``, source that file.
The items are ``alaotra_cf:sdc:uncertainty/func`` and ``alaotra_cf:sdc:uncertainty/shift``.

Sign-off times in OpenROAD, which gives the check that a pin's constraint leaves out no uncertainty at all, so sign-off
timed setup into the banks without the clock's 20 ps and hold into the read registers without its 8 ps.
The router's timer gives that check the clock's uncertainty, so the flow timed both as intended
(``tools/README.rst``, Clock uncertainty at a pin, from ``make uncertainty-paths``).
The clock report runs in the router's timer, and its paths showed nothing wrong.

Fix
---

Commit af76aa3:

* ``constraints/common.sdc`` gives each pin list both checks: the bank clock pins the clock's 20 ps for setup and
  18 ps for hold, the read registers' clock pins 30 ps for setup and the clock's 8 ps for hold.
* ``scripts/clock_report.tcl`` notes what each ``set_clock_uncertainty`` of the SDC gives a pin, and fails (exit 2) on
  a pin given one check alone and on a bank or read register clock pin without the clock's uncertainty for the other
  check.
  ``tests/cases/clock_skewed.sdc`` takes the new lines; ``tests/cases/clock_one_sided.sdc`` keeps the old ones as the
  failing case (``make check-clock-uncertainty-case``, part of ``make check-cases``).
* ``doc/integration.rst``, Clock, and ``doc/specification.rst``, Budgets, say so.

Runs
----

All on commit 0ae6705 in the working tree unless named, four threads.

``make synth final-gate gds`` (785 s, empty build folder): every stage gate passed, and the final DEF has the SHA-256
``6b64776e2d9925b9...`` of release 1.6's, since the router's timer already gave both checks the values that the
constraints now state.

Clock report with release 1.6's constraints (``func.sdc`` and ``common.sdc`` of 9f73ab5 in a scratch folder) on the
final layout at SS, exit 2::

    clock_report: ERROR: the SDC gives u_xbar.g_bank[0].u_slice.u_sram.u_ram/clk a hold uncertainty alone, which
    leaves its setup check the clock's in some timers and none in others: give both -setup and -hold

``make check-clock`` with the new constraints: ``clock_report: PASS`` at SS and FF, skew 45.4 and 36.4 ps, insertion
337.8 and 224.1 ps, window 0 to 10 ps met at both, as in release 1.6; the report now says "and the clock's own 20.0 ps
of setup uncertainty on the bank clock pins and 8.0 ps of hold uncertainty on the read register clock pins".

``make check-clock-uncertainty-case``: the small case with ``tests/cases/clock_one_sided.sdc`` ends with exit 2 and
"the SDC gives u_bank/clk a hold uncertainty alone"; ``make check-clock-case`` still fails on its skew (exit 1).

Slacks in sign-off's timer
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``constraints_pin_uncertainty.tcl`` (this folder) reads the final DEF and SPEF at one corner in OpenROAD, the timer
that sign-off runs, and prints the worst slack of each check that the pin uncertainties touch.
It ran with release 1.6's constraints and with the new ones, in both modes (worst slack in ps):

==================================  ======  =================  ========  ================================================
Check                               Corner  Release 1.6's SDC  New SDC   Worst end (same in both)
==================================  ======  =================  ========  ================================================
``func``: setup into the banks      SS      +279.6             +259.6    ``u_xbar.g_bank[13]...u_ram/ce_in``
``func``: hold into the read regs   FF      +18.5              +10.5     ``u_xbar.g_arm[1].u_chain.rd_data[106]``, ``SI``
``func``: hold into the read regs   SS      +42.5              +34.5     ``u_xbar.g_arm[0].u_chain.rd_data[88]``, ``SI``
``func``: hold into the banks       FF      +0.7               +0.7      ``u_xbar.g_bank[16]...u_ram/addr_in[3]``
``func``: setup into the read regs  SS      +17.8              +17.8     ``u_xbar.g_arm[0].u_chain.rd_data[23]``, ``D``
``shift``: setup into the banks     SS      +4,565.6           +4,545.6  ``u_xbar.g_bank[13]...u_ram/ce_in``
``shift``: hold into the read regs  FF      +18.5              +10.5     ``u_xbar.g_arm[1].u_chain.rd_data[106]``, ``SI``
==================================  ======  =================  ========  ================================================

The two checks that the old constraints left without uncertainty lose exactly the clock's 20 ps and 8 ps and stay met;
the checks that they already carried do not move.
These are the script's own readings, not sign-off's items.

Sign-off and CI
~~~~~~~~~~~~~~~

``signoff run signoff/alaotra_cf.toml -j 2 --only sdc,slack --out build/signoff-only`` on the working tree's layout
(4,271 s)::

    PASS  slack        36 of 36 items passed, 921 s
    PASS  sdc          20 of 20 items passed, 4270 s
    figures: period_ns=0.714 setup_slack_ns=0.004398 hold_slack_ns=0.000673

The block's worst setup (+4.4 ps at SS, in the insert engine) and hold (+0.7 ps at FF, at a bank input) are release
1.6's, since neither check is one that the change touches.

Clean ``make signoff`` of 0ae6705 in a clean clone with an empty build folder, beside the locked limits (5,415 s)::

    verdict: SIGNOFF PASS alaotra_cf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    make signoff: every part passed or failed as listed in signoff/pending

Its figures: setup_slack_ns=0.004398, hold_slack_ns=0.000673, probe rate 83.6%, insert 57.9, latency 13, 86,867
synthesized cells, 278.4 mW, as in release 1.6; the final DEF is ``6b64776e...`` and the ``--record`` run wrote
``runs/signoff.csv`` byte for byte as committed.
``hold_agreement`` failed as listed, at 0.776 ps as before (``u_xbar.g_bank[16]...u_ram/addr_in[0]``); the read
registers' hold ends are not among the 100 worst sign-off hold ends that it compares.
The parts' times: layout 765 s, sign-off 4,399 s, failing cases 118 s (with the new case), the rest under 50 s each.

CI (``bash .ci/run`` with an empty ``HOME``, clean clone of 0ae6705, empty build folder): ``16 passed, 0 failed`` in
1,791 s; its final DEF is ``6b64776e...``, and its step "own checks fail on their bad inputs" ran the new case
("clock report of the one-sided uncertainty case: exit 2").

Release bars: ``signoff run signoff/alaotra_cf.toml -j 4 --release --out build/signoff-release`` in the working tree
at 97c301c, whose final DEF is ``6b64776e...`` (3,889 s)::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS alaotra_cf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``report.json`` gives release: true, with the same figures as the clean run.

Not run
-------

The views were written again by ``make handoff`` in the working tree but not read by a top; the Murphi models and the
ECO of release 1.4 were not run, since neither reads the constraints' pin uncertainties.
