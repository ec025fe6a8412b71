Layout flow
===========

The layout is built by six stages, each a Tcl script in ``flow/`` that the router runs with OpenROAD's commands.
Each stage starts from the database that the stage before it saved, and writes its own database and DEF to ``build/layout/``.
``flow/flow.mk`` holds the make rules, and a stage is run again only when the content of one of its inputs changes: its script, its settings, the shared scripts, the constraints, the platform's views that it reads, the router's version and thread count, or the stage before it.
Each stage's digest of these is ``build/layout/N_stage.sha256``, and ``build/layout/environment.txt`` holds the version and thread count.
The thread count is fixed at four in ``flow/flow.mk``, whatever the environment or the make command line gives, so that CI and a local run use the same count.

=============== ======================= ===================================================================
Stage           Target                  Work
=============== ======================= ===================================================================
1_floorplan     ``make floorplan``      outline, banks, notch blockages, scan flop swap, taps, power grid, pins
2_place         ``make place``          arm read registers, global placement, port buffers, spare cells, repair
3_cts           ``make cts``            clock tree, bank clocks on the register tree, scan chains on the tree, setup and hold repair
4_route         ``make route``          global routing, repair on global routes, detailed routing, extraction
4_recover       ``make recover``        threshold swaps, smaller sizes and removal of unneeded hold cells on the extracted routed database
5_final         ``make final``          fill, extraction, reports
=============== ======================= ===================================================================

``make gds`` streams the final DEF to ``build/layout/alaotra_cf.gds``, ``make layout-picture`` draws the floorplan picture and ``make routed-picture`` the routed one (``doc/images/alaotra_cf.png``).
The settings are kept by stage in ``flow/settings/``: ``floorplan.tcl``, ``pdn.tcl``, ``place.tcl``, ``cts.tcl``, ``route.tcl`` and ``recover.tcl``.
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
Sign-off times ``scan_en`` only in the ``shift`` mode, at 200 MHz, so ``flow/flow_constraints.tcl`` repairs hold from it and leaves its setup at 714 ps untimed.
Setup into the scan flops' ``SI`` pins is timed at the functional period, as sign-off's ``func`` mode times it, although that mode selects no scan path.
From the clock tree stage on, ``::clock_tree_built`` is set and the constraints are read again, so that port budgets count from the mean clock arrival of the built tree.
From then on the flow also repairs hold from the inputs against a minimum input delay of -10 ps instead of 0, because sign-off counts the budgets at FF from a register clocked 6.5 ps earlier than the flow's two-corner session takes (``runs/release_1.2_recovery.rst``).
Every port's buffer is marked ``dont_touch`` once it is placed, so that no repair takes it out.

During global placement the east arm's channels and spine are held to 35% density (``east_arm_density``), because over
the banks only M6 runs east and west and logic that spills into the arm from the corner quadrant overflows the arm's inner
end; the cap is lifted before legalization.

Setup repair may swap pins and rebuild cones of logic as well as size and buffer cells.
With the logic held as synthesis wrote it, the paths from ``probe_keep`` to the ingress's lane selects, nine gates behind the port buffer, stayed 11 ps short of setup at SS (``runs/release_1.5_development.rst``), and the equivalence check proves the rebuilt netlist against the RTL.
The flow adds no SLVT cell but the clock tree's, so the SLVT share stays near that of the synthesized netlist.
Hold repair may use the HB delay cells, which every other step leaves alone, and adds no margin beyond the
constraints' 8 ps: it aims at 0 and pads no end that meets hold.

Reports and gates
-----------------

================================================  =========================================================
Report in ``build/layout/reports/``               Content
================================================  =========================================================
``2_place_paths_by_unit.txt``                     placed late paths grouped by the units they run between
``bank_clock_lead.txt``                           each bank's clock arrival against its command registers
``3_cts_clock_arrivals.txt``                      arrivals by region and role, insertion, skew, port offset
``5_final_clock_arrivals.txt``                    the same on extracted wires
``*_summary.txt`` of route, recover and final      the figures that the gate reads, one a line
``3_cts_hold_before_repair.tsv``, ``.rpt``         hold misses by class before repair, and each class's worst path
``4_recover_changes.txt``                         every cell that the recovery swapped, resized, removed or added
``4_recover_hold.tsv``                            hold paths under 10 ps by class after the recovery
``*_drc.rpt``                                     the router's violations, empty when there are none
``*_placement.json``                              placement faults, written only when there are some
``*_constraints.log``                             the timer's warnings on reading the constraints again
``*_unconstrained.rpt``                           the endpoints that no timing check reaches
``4_route_congestion.rpt``                        global routing overflow, if any
================================================  =========================================================

Global routing stops the route stage on any overflow, so detailed routing never starts on a congested placement.

The route and final stages end by writing their summaries, after the database, the DEF and the netlist are written,
so the checks behind a summary cannot change the layout.
The final stage counts the router's violations on the filled layout with a check-only pass of the detailed router.
``make route-gate``, ``make recover-gate`` and ``make final-gate`` run ``flow/stage_gate.py`` on the summary; CI holds the recovery and final stages to it, since the recovery stage routes the block last and mends the routing stage's own hold misses.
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
The flow itself leaves ``scan_en`` free and times only hold from it (``flow/flow_constraints.tcl``), since its setup
is judged by sign-off's ``shift`` mode, and with ``scan_en`` held low the scan enable pin of every flop would have no check.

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

``make ci-floorplan`` runs ``scripts/check_floorplan.py`` on the final DEF, and ``make check-floorplan-case`` shows that the check fails on a bank turned away from its channel (``tests/cases/floorplan_turned_bank.def``, written by ``tests/cases/make_floorplan_case.py``).

Scan chains
-----------

The flops are swapped for scan flops in the floorplan stage, and the 16 chains are stitched in the clock tree stage,
after the tree is built and the banks are hung on it, and before any timing repair (``flow/scan_stitch.tcl`` and
``flow/scan_order.py``).
Each flop's leaf is the buffer or clock gate that drives its clock pin.
The flops are sorted into the three regions by where they stand, and each region gets chains in proportion to its flops,
as in release 1.1.
Within a region, the flops are grouped by leaf, and the order visits the nearest leaf not yet visited, starting from the
region's first scan input pin.
It stays on one of the tree's two branches until that branch has no leaf left in the region, so that a chain crosses
between branches at most once.
Within a leaf the flops follow one another nearest first, from where the chain enters the leaf.
The region's order is then cut into chains of equal length, so a chain may start or end inside a leaf.
Every flop's scan input is thus driven from a flop on the same leaf, except at the first flop of each leaf, where the
two leaves usually share all of the tree but their last buffers.
No lock-up latch is placed: the chains cross between the branches three times, and none of those crossings missed
hold before repair (``runs/release_1.2_recovery.rst``).
The scan flops are locked in place after the stitch, so that later legalization keeps each flop in its chain's region.

``flow/scan_order.py`` prints each chain's length, its leaves and the runs that they make, and the crossings between
branches.
``scripts/scan_chain_report.py`` traces the chains in a DEF from ``scan_in`` to ``scan_out`` and fails when a chain
takes a clock leaf in more than one run; ``make ci-floorplan`` runs it on the final layout, and
``make check-scan-order-case`` shows it failing on ``tests/cases/scan_order_split_leaf.def``.
``make handoff`` writes its report of the final layout to ``handoff/scan_chains.tsv``.

Recovery on the routed database
-------------------------------

The stage ``4_recover`` (``flow/4_recover.tcl``, settings in ``flow/settings/recover.tcl``) starts from the routed
database and the routing stage's extraction, and changes only cells that are neither clock-tree cells (on a clock
net, or clock gates), port buffers (on a net with a port) nor scan flops.
Each change is kept only while the worst setup slack at the slow corner stays at the margin (``recover_setup_margin``,
10 ps), or at the routed slack where that is lower.

#. Every LVT and SLVT cell is swapped to its RVT twin of the same footprint, best setup slack first.
   A swap needs no new routing.
#. Cells whose nets all have at least the margin and the routing allowance (``recover_route_allowance``, 30 ps) of
   setup slack are downsized to the smallest cell of the same function, pins and threshold that keeps the margin, and
   whose inputs load their drivers no more.
   The allowance is there because the changed nets are routed again, and the detailed router then moves the wires
   beside them too.
   A size that breaks a slew, capacitance or fanout limit is taken back, and so are the sizes beside any path that
   this leaves under the margin.
#. Each hold cell, best hold slack first, has its loads moved onto its input net, and is removed where the hold slack
   at those loads stays at 1 ps (``recover_hold_margin``), the worst setup slack does not fall, and its input net has
   the routing allowance.
   The moved net is then timed without its wire, which makes its paths early and the check err on the side of hold.
   A hold cell that is a port's buffer stays.
#. The resized cells are legalized with every other cell locked, the nets whose pins changed lose their wires, and
   global and detailed routing run incrementally.
#. The result is extracted again.
   Where the new routes break a slew, capacitance or fanout limit, leave setup under the margin or hold under 1 ps,
   the limits are repaired, setup on the failing paths and hold with delay cells at the ends under 1 ps, and their
   nets are routed again.
   The mend's own routes move the wires beside them too, so it runs a second time where they leave a path under the
   margin (``recover_mend_rounds``).

The 1 ps of hold margin covers what sign-off reads worse than the flow (``runs/release_1.3_hold_agreement.rst``).

``build/layout/reports/4_recover_changes.txt`` lists every cell swapped, resized, removed or added.
``scripts/leakage_report.tcl`` sums the standard cells' leakage at the typical corner by threshold.

Spare cells
-----------

Spare cells are placed in clusters, so that a later fix can be made by changing metal alone.
The placement stage adds them after the first global placement (``flow/spares.tcl``), when the flops have found
their places and before the timing-driven placement, which then packs the logic around them.
The script lists the rows, every fixed cell (taps, the arm read registers), every bank grown by its row halo, the
hard blockages and the scan flops, and ``flow/spare_sites.py`` chooses the cluster centres on a 4 um grid of free
points: each new centre is the one that covers the most flops not yet within 30 um of a centre
(``spare_cover_radius``), until every flop is covered.
Each cluster's cells then go onto the free sites nearest its centre, widest first, and are held ``FIRM``, so that no
later legalization moves them.
The 40 um target leaves 10 um for the flops that timing-driven placement and the clock tree stage move after the
centres are chosen.

The mix of a cluster follows the cells that release 1.1's ECO added (``runs/eco_error_count.rst``): 86 gates in the
new cones, of which 39 inverters, 20 AND gates, 11 OR gates and 16 AND-OR and OR-AND gates, and 42 ``BUFx2`` taps on
the registers that fed them.
A cluster keeps about those shares, with buffers for taps and flops for new state:

==============  ==================  =====  ====================================================
Kind            Cell                Count  Use
==============  ==================  =====  ====================================================
``flop``        ``SDFHx1`` (RVT)    6      new state, clocked and in a scan chain
``inv``         ``INVx2``           12     inversions, and pairs as buffers
``buf``         ``BUFx2``           10     taps on release nets, as in release 1.1's ECO
``and2``        ``AND2x2``          6      gating terms
``and3``        ``AND3x1``          2
``or2``         ``OR2x2``           4
``or3``         ``OR3x1``           2
``oa211``       ``OA211x2``         3      complex terms (the ECO's AND-OR and OR-AND gates)
``ao331``       ``AO331x1``         3
``tielo``       ``TIELOx1``         3      tie the inputs low
==============  ==================  =====  ====================================================

Every cell is RVT, since a threshold cannot be changed in metal, and RVT leaks least.
A cluster holds 48 logic cells in 5.76 um2, and release 1.1's ECO would have taken its cells from five clusters, a number set by its 42 taps.
With 37 clusters the spares take 213.1 um2, 1.28% of the standard-cell area, within the 1.0% to 2.0% that is asked
for.

The inputs of every spare gate and the D input of every spare flop are tied low through the cluster's three tie
cells, about 31 inputs each, and the gate outputs are left open.
The spare gates, the tie cells and the tie nets are ``dont_touch``, so no repair, recovery or removal step takes them.
The spare flops are not: the tree builder stops on a ``dont_touch`` flop.
They take the ungated clock and ``scan_en`` when they are created, the tree builder balances them like every other
sink, and the scan stitch puts them into the chains.
An ECO can therefore use a spare flop by moving its D input from the tie net to new logic and by loading its QN, which
also stays in its chain, with no change to the tree or the chain order.
The cost is 222 flops on the tree.
The recovery stage holds them as scan flops, and repair may size them as it sizes any scan flop.

``scripts/spare_report.py`` measures both targets on a DEF and fails when the spare share leaves 1.0% to 2.0% or a
flop of the logic lies more than 40 um from the centroid of the nearest cluster.
It also fails on a spare in a bank's keep-out, a spare gate input that is not on a tie net, or a gate output that is
connected.
``make check-spares`` runs it on the placed and the final layout, and ``make check-spare-case`` shows it failing on
the placed layout with one cluster taken out (``tests/cases/remove_spare_cluster.py``).
``make handoff`` writes ``handoff/spare_cells.tsv``, one row for each spare with its cell, place, cluster and tie
nets, and ``doc/images/spare_cells.png`` shows the clusters.

Metal-only ECO with the spares
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A metal-only ECO keeps every base layer as it is: the cells, their places and orientations, the taps, fill and
every layer of the cells' own layouts.
The power grid on M8 and M9, and the pins, stay frozen too.
Only the signal routing on M2 to M7 and its vias change, which are the layers that the router uses for signals
(``min_signal_layer`` and ``max_signal_layer`` in ``flow/settings/floorplan.tcl``).
Release 1.4 is such an ECO, on the final layout of release 1.3.
Its stage stays in the tree (``flow/eco.mk``, ``flow/eco_*``), outside the build and CI since release 1.5 laid the block out again, and ``make eco`` runs it at commit 58c77e9:

#. ``eco_source.py`` applies ``eco/duplicates_flag.patch`` to a copy of the sources in ``build/eco/source``, and
   synthesis writes the patched netlist to ``build/eco/synth``.
#. ``flow/eco_cut.py`` walks back from the D pins of the registers in ``eco/changed_registers.txt`` through the
   patched netlist until it meets nets that the release netlist already holds.
   It compares signatures over 512 random columns of register, port and SRAM values, adds solver columns (Z3) where a
   net stays constant under random values, and proves each match with ABC before it takes it, since a net can differ
   from its match only on rare values (``sync_go`` and ``decide_valid & ~duplicate`` both look like constants to
   random columns).
   The walk leaves out the release nets in ``ECO_AVOID``, whose setup slack would not carry a new load (the reasons
   are in ``flow/eco.mk``).
   The result is a small module of the cone between the cut nets and the D pins (``build/eco/layout/cone.v``).
#. ``flow/eco_map.py`` maps that module onto the spare mix's types alone with Yosys and ABC.
#. ``flow/eco_bind.py`` binds each mapped gate and new register to a free spare of its type, nearest the weighted
   centre of the drivers and spares it joins, in four passes.
   A release net counts eight times as much as a new one, so that a long wire lands on a new net, which only the new
   logic loads, and the input named in ``ECO_TIGHT`` counts 32 times.
   It writes the edits as ``bind.tcl`` and the table ``bind.tsv``.
#. ``flow/eco.tcl`` reads the release's ``5_final.odb``, moves each used spare pin from its tie net to its new net,
   moves ``status_data[3]``'s D pin to the new function, and takes the wires off every net whose pins moved
   (``eco_changed_nets.txt``).
   The spares and tie nets are ``dont_touch``, which is lifted for each move and set again after it.
   It stops if the cell count changes.
#. ``flow/eco_route.tcl`` routes the changed nets alone.
   The router moves neighbouring wires whatever their wire type, so in a scratch session from the edited DEF every other
   routed net is turned into special wiring of the same shapes, and global and detailed routing then see them as fixed.
   ``flow/eco_splice.py`` copies only the changed nets' new wires into the edited DEF, so every other net keeps its
   wiring byte for byte.
#. ``flow/eco_final.tcl`` extracts and times the result and writes the netlist and reports, without new fill, and
   ``flow/gds.py`` streams the GDS.

The old next-state gate of ``status_data[3]`` stays in place with its output disconnected, and so do the tie cells,
which keep their remaining pins.
The spares keep their names, so the three used flops appear in the netlist as ``spare_c13_flop_4``
(``decision_seen``), ``spare_c26_flop_5`` (``decision_unique_seen``) and ``spare_c11_flop_3``
(``duplicates_seen``), still in their scan chains.
``handoff/spare_cells.tsv`` marks the used spares and their functions.

The stage used 12 spares: 3 SDFHx1, 3 INVx2, 4 AND2x2, 1 OA211x2 and 1 OR2x2, in clusters 11, 13, 14 and 26.
It changed 29 nets, 9 of them new, and the mask comparison (``scripts/mask_changes.py``) finds M2 to M7 and V1 to V6
changed, 12 masks, and every other layer equal.
The ECO is checked by ``signoff/alaotra_cf_eco.toml``, with the patched synthesis as ``files.synth`` and a
``[frozen]`` table from the release's final layout that keeps ``base_layers``, ``placement``, ``clock_tree``,
``ports``, ``pins``, ``pin_order`` and ``outline``.

Hold and setup misses of such an ECO can be mended only by routing and by spares, since a hold cell or a diode would
change the base layers.
The new logic's worst cost is the tap on ``u_engine._21380_`` (``decide_valid & ~duplicate``), the only release net of
the duplicate decision, which had 17 ps of setup slack at SS: the nearest spare flop stands 19 um from its driver, and
the tap's 4 fF of wire takes about 17 ps from the paths through it into ``entry_write_pending``
(``runs/release_1.4_eco.rst``).

Extraction
----------

The routing, recovery and final stages extract the DEF that they have just written with OpenROAD's extraction, on the
platform's rules and via resistances, as sign-off does (``flow/extract.tcl``, called by ``extract_spef`` in
``flow/parasitics.tcl``), and read the SPEF at both corners.
The router's own extraction gave 8% more wire capacitance on release 1.2's final layout, which made the flow read hold
up to 2.9 ps better than sign-off.
After each extraction the stage reads the constraints again (``read_extracted``), because the port budgets count from
the register nearest the mean clock arrival, and the register picked on the stage's starting wires was clocked 7.3 ps
earlier at SS than the one that sign-off picks on the extracted tree.
One extraction takes about a minute.

Release 1.1's functional ECO
----------------------------

Release 1.1 restarted the error count at each sync with a functional ECO on the routed database of release 1.0: the
changed registers' fan-in cones were copied from the patched netlist into the routed database behind tap buffers, the
old cones swept, and the touched nets routed again.
That method, its scripts and its sign-off configuration stand at commit ``9365c9b``, which still builds release 1.1.
Since release 1.2 the change is part of the RTL.
