ECO: error count per sync
=========================

Release 1.1 restarts the error count at each sync.
The change was made as an all-layer functional ECO on the routed database of release 1.0 (commit 6053403), which ``make`` rebuilt unchanged from a new build folder in 162 s before the first ECO run.
The patch (``eco/error_count_since_sync.patch``) changes one connection in the RTL: the error counter's clear, tied low in release 1.0, is now the decoder's ``sync_go``.
The patched synthesis has 87,100 cells against the release's 87,375, so only the cones of the changed registers were taken from it.

Cones
-----

``flow/eco_cone.py`` gives, for the 17 registers of ``u_decoder.u_error_count`` named in ``eco/changed_registers.txt``:

=====================================  ===========  ==============================  ======================
Netlist                                Cone gates   Registers and ports feeding it  Source
=====================================  ===========  ==============================  ======================
patched synthesis                      86           42                              the new cone
release 1.0 synthesis                  65           19                              the cone it replaces
=====================================  ===========  ==============================  ======================

The new cone is larger because it holds its own copy of the drain and opcode decode behind ``command_go``, whose gates in the release also feed other registers and stay.

Attempts
--------

All runs are of ``make eco-layout`` in the working checkout, at four threads, on the release's routed database.
Timing is the flow's own, after the release's final stage (fill and extraction) on the ECO's routed database; the hold
figures marked * are the ECO stage's own, after routing and extraction, because the final stage's hold report of
those runs was overwritten before it was read.

=========================================  ===========  ===========  =========  =======  =======================
Run                                        Setup (SS)   Hold (FF)    Added      Removed  Rerouted (stage's list)
=========================================  ===========  ===========  =========  =======  =======================
release 1.0, flow's final timing           +6.01 ps     +7.02 ps     --         --       --
1: cones on the register outputs           -264.6 ps    +7.3 ps*     1,207      54       2,386
2: release cells held out of repair        -33.9 ps     +7.0 ps*     86         54       144
3: a tap buffer on each feeding register   +6.02 ps     +7.02 ps     128        54       186
=========================================  ===========  ===========  =========  =======  =======================

Run 1 connected the new gates straight to the registers' outputs and repaired hold over the whole block.
The router's hold repair padded 1,392 endpoints whose hold slack it took as too narrow for coupling and variation, with 1,121 delay cells all over the block, and the new cone was left as synthesis sized it: ``u_error_count.low[0]`` missed setup by 264.6 ps behind two inverters of size 1 that drive 16 and 17 loads.
Run 2 marked every release cell and net ``dont_touch`` and placed every other cell ``LOCKED``, so that repair could only size and buffer the new gates.
The error count's own paths then met timing, but the decoder's release paths did not:

::

   u_decoder.work_mask[2]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)  916.77  950.67  -33.90 (VIOLATED)
   u_decoder.port_valid$_DFF_P_/D (SDFHx1_ASAP7_75t_R)      933.07  960.86  -27.79 (VIOLATED)
   u_decoder.work_mask[3]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)  919.43  939.99  -20.56 (VIOLATED)

Those paths start at ``work_valid``, ``status_valid`` and the other decoder registers that now also fed the new cone, whose nets had gained its loads and the wires to them, and could not be repaired because they were held.
Run 3 gives each register and port that feeds the new cone a ``BUFx2`` of its own, placed at the driver, so that each release net gains one short load.
Its worst paths are the release's own (``u_ingress.probe_ready_local``, +6.02 ps against +6.01), and no error-count endpoint is among the 50 worst.
Run 3 is the stage as committed.

Sign-off of the ECO
-------------------

The ECO's configuration ``signoff/alaotra_cf_eco.toml`` was run in two parts on run 3's layout, at commit c72b7a1, and passed every check that each ran:

::

   PASS  frozen       7 of 7 items passed, 275 s
           note: placement: frozen.except allows 54 changes
   PASS  equiv        6 of 6 items passed, 340 s
   PASS  slack        36 of 36 items passed, 600 s
           pass setup/func/SS: 0.009675 ns (at least 0), probe_valid to u_ingress.probe_ready_local$_SDFF_PP0_/D
           pass hold/func/FF: 0.007198 ns (at least 0), g_lane[0].u_lane.u_hash.g_row[5].row_coeff[61]$_DFF_P_/QN to g_lane[0].u_lane.u_hash.partial_q[47]$_DFF_P_/SI
   PASS  drc          3 of 3 items passed, 2560 s
   figures: ... cells_added=128 cells_removed=54 cells_resized=0 cells_moved=0 nets_rerouted=251 ...

The physical part (``--only`` every check but the function checks) ended with SIGNOFF FAIL on ``goals`` alone, because the bench's figures that the locked goals bound were not measured in that run.
The function part (``--only lock,design,bench,gatesim,coverage,mutants``) passed every check.
The whole configuration was then run with ``--record`` in the working checkout, beside the locked limits, on the same layout (the tree of commit 0f93cf0), in about 63 minutes:

::

   PASS  lock         1 of 1 items passed, 0 s
   PASS  drc          3 of 3 items passed, 3655 s
   PASS  mutants      2 of 2 items passed, 3754 s
   PASS  goals        10 of 10 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS alaotra_cf-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its figures are the rows ``alaotra_cf-eco`` of ``runs/signoff.csv``, which the release's ``--release`` run compares with.

The ``[[goal]]`` bounds on the frozen figures were written from the cones above, after runs 1 to 3 had been made, and were not changed after the first sign-off run that judged them.
Sign-off counts 251 nets rerouted where the stage's own list has 186, since the detailed router also moved the wires of neighbouring nets.

Not run
-------

- A proof that the ECO's netlist differs from the release 1.0 RTL: with free registers the equivalence tool had no answer after 4 minutes and was stopped, and with registers paired by name it ended with exit 2 (``tools/README.rst``, ECO equivalence).
  The testbench's ``+test=errors`` run, which fails on the release 1.0 RTL, shows the difference instead.
- No spare cells were available, so no metal-only variant of the ECO was tried.
