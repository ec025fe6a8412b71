Layout flow
===========

The layout is built by five stages, each a Tcl script in ``flow/`` that the router runs with OpenROAD's commands.
Each stage starts from the database that the stage before it saved, and writes its own database and DEF to ``build/layout/``.
``flow/flow.mk`` holds the make rules, and a stage is run again only when the content of one of its inputs changes: its script, its settings, the shared scripts, the constraints, the platform's views that it reads, the router's version and thread count, or the stage before it.
Each stage's digest of these is ``build/layout/N_stage.sha256``, and ``build/layout/environment.txt`` holds the version and thread count.
The thread count is fixed at four in ``flow/flow.mk``, whatever the environment or the make command line gives, so that CI and a local run use the same count.

=============== ======================= ===================================================================
Stage           Target                  Work
=============== ======================= ===================================================================
1_floorplan     ``make floorplan``      outline, banks, notch blockages, scan flop swap, taps, power grid, pins
2_place         ``make place``          arm read registers, global placement, port buffers, repair, scan stitching
3_cts           ``make cts``            clock tree, bank clocks on the register tree, setup and hold repair
4_route         ``make route``          global routing, repair on global routes, detailed routing, extraction
5_final         ``make final``          fill, extraction, reports
=============== ======================= ===================================================================

``make gds`` streams the final DEF to ``build/layout/alaotra_cf.gds``, ``make layout-picture`` draws the floorplan picture and ``make routed-picture`` the routed one (``doc/images/alaotra_cf.png``).
The settings are kept by stage in ``flow/settings/``: ``floorplan.tcl``, ``pdn.tcl``, ``place.tcl``, ``cts.tcl`` and ``route.tcl``.
The floorplan's sizes are derived in ``floorplan.rst``.

Hand-off views
--------------

``make views`` writes the views that chip integration takes into ``build/layout/views/``:

=============================  ===============================================================================
File                           Content
=============================  ===============================================================================
``alaotra_cf.gds``             the routed block, with the kit's cell layouts and the banks as empty cells
``alaotra_cf.lef``             abstract of the L: pins, and obstructions on every layer over the L alone
``alaotra_cf_SS.lib``          timing model at SS, and likewise ``_TT.lib`` and ``_FF.lib``
``alaotra_cf.v``               final netlist, without taps, fillers and decaps
``alaotra_cf.spef``            parasitics of the final stage's extraction
``alaotra_cf.sdc``             the functional constraints as the router reads them, written out flat
=============================  ===============================================================================

``flow/views.tcl`` writes each timing model in a session of its own, with only that corner's Liberty read, because
with several corners loaded a fast model takes the slow clock-to-output.
The models are timed from a copy of the constraints without ``set_driving_cell``, because a model otherwise counts the
driving cell of the clock port into every arc; the written SDC has the drivers back.
The abstract's bounding box is the die's, so its obstructions are cut back to the L, leaving the notch free for the
join engine.
The bank's own view is typical only, so every figure of the models that passes through a bank is an estimate.

Constraints
-----------

Every stage reads ``constraints/func.sdc`` with ``SCAN_EN_FREE=1``, so that the scan shift paths get hold repair.
``scan_en`` is held constant in both sign-off modes, so ``flow/flow_constraints.tcl`` excludes the paths from it from repair.
It also leaves out setup into the scan flops' ``SI`` pins at the functional period, because the functional mode selects no scan path and the shift mode times them at 5 ns; hold into ``SI`` is still repaired.
Without it, hold buffers on a scan path read as a setup miss of 8.4 ps at 714 ps in the flow's own reports.
From the clock tree stage on, ``::clock_tree_built`` is set and the constraints are read again, so that port budgets count from the mean clock arrival of the built tree.

During global placement the east arm's channels and spine are held to 35% density (``east_arm_density``), because over
the banks only M6 runs east and west and logic that spills into the arm from the corner quadrant overflows the arm's inner
end; the cap is lifted before legalization.

Repair keeps the logic as synthesis wrote it: setup repair swaps no pins and rebuilds no cones, so only sizes, buffers and inverter pairs change.
The flow adds no SLVT cell, so the SLVT share stays that of the synthesized netlist.
Hold repair may use the HB delay cells, which every other step leaves alone.

Reports and gates
-----------------

=================================================  ===========================================================
Report in ``build/layout/reports/``                Content
=================================================  ===========================================================
``2_place_paths_by_unit.txt``                      placed late paths grouped by the units they run between
``bank_clock_lead.txt``                            each bank's clock arrival against its command registers
``3_cts_clock_arrivals.txt``                       arrivals by region and role, insertion, skew, port offset
``5_final_clock_arrivals.txt``                     the same on extracted wires
``4_route_summary.txt``, ``5_final_summary.txt``   worst and total slack, and the router's violation count
``4_route_congestion.rpt``                         global routing overflow, if any
=================================================  ===========================================================

Global routing stops the route stage on any overflow, so detailed routing never starts on a congested placement.
``make route-gate`` and ``make final-gate`` fail on negative setup or hold slack, unless ``signoff/pending`` has a row whose key starts with ``alaotra_cf:slack``, and on any router violation, unless it has one starting with ``alaotra_cf:routing``.
``make ci-floorplan`` runs ``scripts/check_floorplan.py`` on the placed DEF, and ``make check-floorplan-case`` shows that the check fails on a bank turned away from its channel (``tests/cases/floorplan_turned_bank.def``, written by ``tests/cases/make_floorplan_case.py``).
