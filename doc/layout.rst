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
The notch pins stand 0.1 um back from the notch edges, so the obstruction of each one's layer gets a slot from the pin
to the edge, 0.072 um wider than the pin on either side, which is the spacing that the technology asks next to a wide
shape.
``flow/gds.py`` streams the GDS without the notch's placement blockage, which would otherwise come out as a box over
the notch.
``make handoff`` writes the views and the integrator's reports in ``handoff/`` (``integration.rst``, section Reports).
The bank's own view is typical only, so every figure of the models that passes through a bank is an estimate.

Constraints
-----------

Every stage reads ``constraints/func.sdc`` with ``SCAN_EN_FREE=1``, so that the scan shift paths get hold repair.
``scan_en`` is held constant in both sign-off modes, so ``flow/flow_constraints.tcl`` excludes the paths from it from repair.
It also leaves out setup into the scan flops' ``SI`` pins at the functional period, because the functional mode selects no scan path and the shift mode times them at 5 ns; hold into ``SI`` is still repaired.
Without it, hold buffers on a scan path read as a setup miss of 8.4 ps at 714 ps in the flow's own reports (route stage before commit 437776a).
From the clock tree stage on, ``::clock_tree_built`` is set and the constraints are read again, so that port budgets count from the mean clock arrival of the built tree.

During global placement the east arm's channels and spine are held to 35% density (``east_arm_density``), because over
the banks only M6 runs east and west and logic that spills into the arm from the corner quadrant overflows the arm's inner
end; the cap is lifted before legalization.

Repair keeps the logic as synthesis wrote it: setup repair swaps no pins and rebuilds no cones, so only sizes, buffers and inverter pairs change.
The flow adds no SLVT cell, so the SLVT share stays that of the synthesized netlist.
Hold repair may use the HB delay cells, which every other step leaves alone.

Reports and gates
-----------------

================================================  =========================================================
Report in ``build/layout/reports/``               Content
================================================  =========================================================
``2_place_paths_by_unit.txt``                     placed late paths grouped by the units they run between
``bank_clock_lead.txt``                           each bank's clock arrival against its command registers
``3_cts_clock_arrivals.txt``                      arrivals by region and role, insertion, skew, port offset
``5_final_clock_arrivals.txt``                    the same on extracted wires
``4_route_summary.txt``, ``5_final_summary.txt``  the figures that the gate reads, one a line
``4_route_drc.rpt``, ``5_final_drc.rpt``          the router's violations, empty when there are none
``*_placement.json``                              placement faults, written only when there are some
``*_constraints.log``                             the timer's warnings on reading the constraints again
``*_unconstrained.rpt``                           the endpoints that no timing check reaches
``4_route_congestion.rpt``                        global routing overflow, if any
================================================  =========================================================

Global routing stops the route stage on any overflow, so detailed routing never starts on a congested placement.

The route and final stages end by writing their summaries, after the database, the DEF and the netlist are written,
so the checks behind a summary cannot change the layout.
The final stage counts the router's violations on the filled layout with a check-only pass of the detailed router.
``make route-gate`` and ``make final-gate`` run ``flow/stage_gate.py`` on the summary.
The gate fails on every figure below that shows a fault, unless ``signoff/pending`` has a row whose key is
``alaotra_cf:`` followed by the sign-off check that covers the figure, alone or with an item (``alaotra_cf:grid`` or
``alaotra_cf:grid:buffers``).

==================================  ============================================================================  ===============
Figure                              Source, and what counts as a fault                                            Check
==================================  ============================================================================  ===============
``setup_wns_ps``, ``setup_tns_ps``  the timer's worst and total setup slack, below zero                           ``slack``
``hold_wns_ps``, ``hold_tns_ps``    the timer's worst and total hold slack, below zero                            ``slack``
``router_violations``               entries of the router's violation report, any                                 ``routing``
``wiring_faults``                   opens, unrouted nets, dead ends, rings and joints in the wiring, any          ``routing``
``macro_placement_faults``          placement faults that involve a bank, any                                     ``macros``
``cell_placement_faults``           placement faults of standard cells alone, any                                 ``placement``
``unconnected_supply_pins``         cell and bank supply pins off VDD (power) or VSS (ground), any                ``grid``
``unmatched_constraint_warnings``   warnings that an object was not found or that a constraint does nothing, any  ``sdc``
``unconstrained_endpoints``         endpoints that no timing check reaches, any                                   ``constrained``
==================================  ============================================================================  ===============

The constraints are read again for the last two figures as sign-off's functional mode has them, with ``scan_en``
held low.
The flow itself leaves ``scan_en`` free and cuts its paths (``flow/flow_constraints.tcl``), which would otherwise
leave the scan enable pin of every flop without a check.

The gate also fails when the summary is missing or cannot be read, when a line is not a figure, and when a figure is
missing or unknown.
A stage whose check cannot run, such as a placement check that fails without its report, stops with an error and
writes no summary.

``make check-gate-case`` shows the gate failing.
It loads the routed database, reads ``tests/cases/gate_constraints.sdc`` (a clock without port budgets, and a budget
on a port that the block does not have) and plants the other faults in memory with ``tests/cases/gate_faults.tcl``:
the first bank is moved onto another, one net loses its wires and one flop loses its ground pin.
Every supply pin is joined to its rail before the faults are planted, so the supply figure must be exactly the one
planted pin.
The gate must fail on each of the six fault figures, fail on the summary with one figure taken out, and pass the same
faults when each check has a pending row.
The case writes into ``build/checks/gate_case/`` and never into the layout directory.

``make ci-floorplan`` runs ``scripts/check_floorplan.py`` on the placed DEF, and ``make check-floorplan-case`` shows that the check fails on a bank turned away from its channel (``tests/cases/floorplan_turned_bank.def``, written by ``tests/cases/make_floorplan_case.py``).

Functional ECO
--------------

Release 1.1 restarts the error count at each sync (``interface.rst``, section Status packets).
It is built as a functional ECO on the routed database of release 1.0 (commit 6053403), whose RTL, testbench and scripts stay as they were, so that ``make`` still rebuilds that database and ``make signoff`` still signs it off.
The change itself lives in ``eco/``:

=================================== ===========================================================================
File                                Content
=================================== ===========================================================================
``error_count_since_sync.patch``    the change to the RTL, the testbench, its list of runs and the reference model
``changed_registers.txt``           the registers whose next state the patch changes
=================================== ===========================================================================

The base has no spare cells, so this is an all-layer ECO: the new gates take free sites in the rows, and the touched nets are routed again on every routing layer.
``make eco`` runs these steps, each again only when the content of its inputs changes:

=============================== =============================== =====================================================
Step                            Output in ``build/eco/``        Work
=============================== =============================== =====================================================
``make eco-source``             ``source/design.json``          copy of the sources with the patch applied, which must apply exactly (``scripts/eco_source.py``)
synthesis                       ``synth/alaotra_cf.v``          the patched RTL with the release's script and constraints
cones                           ``layout/cone.tcl``             fan-in cones of the changed registers in that netlist, back to registers, banks and ports (``flow/eco_cone.py``)
``make eco-layout``             ``layout/4_route.odb``          the ECO stage, ``flow/eco.tcl``, on ``build/layout/4_route.odb``
\                               ``layout/5_final.def``          fill, extraction and reports with the release's ``flow/5_final.tcl``
``make eco-gds``                ``layout/alaotra_cf.gds``       the GDS, as for the release
=============================== =============================== =====================================================

The ECO stage works as follows:

#. Each register or port that feeds a new cone gets a tap buffer (``BUFx2``) of its own at the driver, and the cone reads the tap.
   The release's net thus gains one short load.
#. The cones' gates and nets are created as synthesis wrote them, with the prefix ``eco_``.
   Register names are the same in both netlists, and gate and net names are not used to match anything.
#. The data pin of each changed register moves to its new cone, and the gates that then drive nothing are swept back through the old cone.
   Registers, clock cells, taps and fill are never swept.
#. Each new gate is placed at the centre of what it connects to, and legalised while every other cell is locked.
#. With every other cell and net marked ``dont_touch``, the new gates are sized and buffered on placement estimates, and hold is repaired on their paths.
#. The placement status of every other cell is restored, the wires of every net whose pins changed are removed, and global and detailed routing run incrementally.

``build/eco/layout/reports/eco_changes.txt`` lists every cell added and removed and every net routed again.
Sign-off's configuration ``signoff/alaotra_cf_eco.toml`` holds the ECO against the release's routed DEF in its ``[frozen]`` table, lists the removed cells, and bounds the changes with goals that were derived from the cones' sizes.

Two things in the stage are there because a first attempt failed.
Connecting the cones straight to the release's register outputs loaded the decoder's nets (``work_valid``, ``status_valid`` and others) with longer wires, and the flow's own final timing read ``u_decoder.work_mask[2]`` at -33.9 ps, where the release has +6.0 ps at the same corner.
With the taps, the worst path is the release's own again (``u_ingress.probe_ready_local``, +6.0 ps in the flow).
Hold repair without the ``dont_touch`` marks padded near-zero endpoints all over the block and added 1,121 delay cells, so the stage holds every release cell and net out of repair.
