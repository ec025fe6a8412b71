Integration
===========

Alaotra-CF is delivered as one hardened, flat block in ASAP7 for a 1.4 GHz clock.
This page gives what you need to place it in the accelerator without reading its sources: its views, its outline and
pins, and the clock, timing, reset, scan and power requirements at its boundary.
The ports and their protocols are in ``interface.rst``.
The block delivered is release 1.6, laid out from synthesis in the outline, with the pins, pin order and port budgets
of the earlier releases.
Its views and reports are written from the final layout (``build/layout/``).
Figures on this page come from the layout that ``make signoff`` built from a clean checkout of commit 226cb38
(``runs/release_1.6.rst``); each names the run or report that gave it.

Views
-----

``make handoff`` writes every view into ``build/layout/views/`` from the final layout (``make views`` alone):

========================  ============================================================================================
File                      Content
========================  ============================================================================================
``alaotra_cf.gds``        layout, with the kit's cells; the banks are empty cells named ``fakeram_256x64``
``alaotra_cf.lef``        abstract of the L, with obstructions over the L alone and slots to the notch pins
``alaotra_cf_SS.lib``     timing model at SS, and likewise ``_TT.lib`` and ``_FF.lib``
``alaotra_cf.v``          netlist without physical cells
``alaotra_cf.spef``       parasitics of the final layout
``alaotra_cf.sdc``        flat constraints of ``func`` mode, with the inputs' driving cell
========================  ============================================================================================

The GDS, netlist and SPEF are built, never committed.
``runs/views_usage.rst`` records the views read as a top reads them: the abstract routed to from a small top, the GDS's
cells and outline, and each timing model timed against the netlist with its SPEF.
Use the views with these points in mind:

- The kit has no layout of the banks, so they stay empty cells of their abstract's size, and you must merge their
  layout with the block's. The GDS holds the L outline on layer 235/0 and no shape outside it.
- The pins on the notch edges stand 0.1 um back from the outline. The abstract opens a slot in the pin layer's
  obstruction from each of them to the notch edge, 0.072 um wider than the pin on either side, and a small top routed
  all 84 of them clean.
- Each timing model is written in a session of its own, from constraints without the inputs' driving cell, so its
  arcs start at its pins. Its setup and hold arcs include the block's 5% derate, but its clock-to-output arcs do not.
  Derate the model's delay arcs at the top as the block's constraints do (``set_timing_derate -cell_delay`` 0.95 and
  1.05, which a global derate applies to the block's cell too), and leave its check arcs alone. Derated so, every port
  figure of the model lies within 0.6 ps of the netlist's at SS and FF; underated, the outputs are up to 26.6 ps
  optimistic at SS.
- The models are written in ``func`` mode with ``scan_en`` held low, so ``scan_en`` has no arc and scan shift has no
  model. Time shift on the netlist.
- The flow extracts once, with the extraction that sign-off uses, so the SS, TT and FF models and the SPEF rest on
  the same RC.
- The flat constraints take each port delay from the clock arrival at one of the block's registers, as
  ``at_mean_arrival`` sets it, so they serve the netlist and not the model.
- Every arc that passes through a bank rests on the bank's typical-only view and is an estimate. No port path starts
  or ends at a bank.

Release 1.6's changes
---------------------

Release 1.6 keeps release 1.5's function, order rules and timing, and changes the block at its ports in one way
(``interface.rst``, Rates and latency): the 13-cycle probe latency bound now holds for every batch size, beat shape
and input rate, and when a status packet leaves between probe words. ``probe_ready`` also holds keys back while the
words ahead at the bitmap port exceed their schedule, which a stream of batches shorter than ``LANES`` keys can
cause, and a bank conflict is now stated by the keys' buckets, so that a join engine can check from its own keys
whether the bound applies. The sustained rate on random keys is 83.6% of peak at three lanes (release 1.5: 82.1%).

The layout is new, so every view and report changes, and the spare cells are all free.

Outline and pins
----------------

=======================  ==================================================================================
Item                     Value
=======================  ==================================================================================
Die (bounding box)       393.552 x 197.64 um (77,782 um2), the abstract's ``SIZE``
Core (bounding box)      391.392 x 195.48 um, 1.08 um inside the die on every side
Core area of the L       57,382 um2
Notch                    the northeast quarter, from (197.856, 99.9) to (393.552, 197.64) um, free of cells,
                         pins and metal on every layer
Signal layers            M1 to M7
Supply pins              ``VDD`` and ``VSS`` as 18 M9 straps each, 1.6 um wide at a 21.6 um pitch
=======================  ==================================================================================

``make handoff`` writes every signal pin with its direction, edge, layer, position, inset and order along its edge
to ``handoff/pin_order.tsv``.
Pins are counted west to east along horizontal edges and south to north along vertical ones:

=================================  ====  =====  ============================  ===========================================
Edge                               Pins  Layer  Span (um)                     Order
=================================  ====  =====  ============================  ===========================================
West (x = 0)                       409   M4     y 2.160 to 96.648             ``probe_*`` from the south, ``rst_n``, then
                                                                              ``build_*``
North-facing notch edge            83    M5     x 200.016 to 215.784          ``bitmap_*``, west to east
(y = 99.9)
East-facing notch edge             1     M6     y 100.160 to 100.192          ``clk``
(x = 197.856)
South (y = 0)                      33    M5     x 5.040 to 190.632            ``scan_in``, ``scan_out`` and ``scan_en``
=================================  ====  =====  ============================  ===========================================

The join engine in the notch meets the ``bitmap_*`` pins at the west end of the edge below it, and the streamer
groups on the west edge.
The abstract's obstructions cover the L alone, so the join engine can be placed in the notch and route over it on any
layer.

Clock
-----

``clk`` enters on the notch's east-facing edge, 0.4 um from the concave corner, and drives one tree whose root
buffer sits beside it (``floorplan.rst``, section Tree as built).
``make handoff`` writes the clock report at SS with late arrivals and at FF with early ones (``handoff/clock_SS.txt``,
``handoff/clock_FF.txt``), counted from the ``clk`` pin with the 5% derates and the final SPEF:

=========================================================  ==============  ==============
Figure                                                     SS              FF
=========================================================  ==============  ==============
Mean arrival at the flops                                  295.5 ps        193.5 ps
Insertion delay, latest sink                               337.8 ps        224.1 ps
Skew over every flop and bank clock pin                    45.4 ps         36.4 ps
Port registers, furthest from the mean arrival             8.2 ps          7.6 ps
Bank lead over its own command registers                   -2.3 to 24.0    3.4 to 13.9
                                                           ps (late)       ps (early)
=========================================================  ==============  ==============

The skew and every bank figure count each bank from its clock pin, since the bank's view has no internal clock
latency, so they are estimates.
The timing models carry the clock latency in their arcs.

The memory that replaces the bank's view may delay its own clock by 0 to 10 ps after its clock pin.
A latency L moves the bank's clock later, so it takes L from the hold slack into the bank's inputs and from the setup
slack of the read data that the bank launches, and gives L to the setup slack into its inputs and to the hold slack
from its outputs.
The block must meet timing at both corners for every L from 0 to 10 ps, with the skew over every flop and bank clock
pin within 60 ps.

The constraints carry the window's upper end (``bank_latency_window`` in ``constraints/common.sdc``).
The hold uncertainty at the 32 bank clock pins is the clock's 8 ps plus 10 ps, and the setup uncertainty at the clock
pins of the 512 read registers (``u_xbar.g_arm*.u_chain.rd_data*``) is the clock's 20 ps plus 10 ps.
A pin's uncertainty replaces the clock's for both checks, and a timer may give a check that the pin's constraint leaves
out no uncertainty at all, so the constraints also give the bank clock pins the clock's 20 ps for setup and the read
registers' clock pins the clock's 8 ps for hold; the clock report fails on a pin given one check's uncertainty alone.
Every hold figure at a bank input and every setup figure at a read register, in the layout flow and in sign-off, is
therefore its figure at L = 10 ps.
Note that the added setup uncertainty also applies to the read registers' other paths, from the ``select_copy``
registers and the scan inputs, which do not depend on the bank.

The skew cannot be carried by the constraints, so the clock report (``scripts/clock_report.tcl``, run by
``make check-clock`` and ``make handoff``) moves every bank clock pin by L.
At each corner it gives the hold slack into the bank inputs, the setup slack of the read data and the skew at both
ends of the window, and fails when a slack is negative or the skew is over 60 ps at either end.
Both slacks fall by exactly L and the skew is convex in L, so the two ends bound the whole window.
The report also gives the widest window from 0 that the layout allows, up to the smallest of the two slacks at L = 0
and the latency at which the skew reaches 60 ps.
Hold binds at FF and the read data at SS, and the report on the release layout (``handoff/clock_FF.txt`` and
``handoff/clock_SS.txt``) gives:

=========================================  ======  ============  ============  ============
Limit                                      Corner  L = 0         L = 10 ps     Widest L
=========================================  ======  ============  ============  ============
Hold slack into the bank inputs            FF      11.4 ps       1.4 ps        11.4 ps
Setup slack of the read data               SS      27.7 ps       17.7 ps       27.7 ps
Skew over every flop and bank clock pin    SS      45.4 ps       35.4 ps       45.0 ps
Skew over every flop and bank clock pin    FF      36.4 ps       28.2 ps       43.1 ps
=========================================  ======  ============  ============  ============

Sign-off reads the hold into the bank inputs up to 0.78 ps worse than the flow (``signoff/pending``, row
``hold_agreement``), and its worst hold slack at FF, at a bank input with the 10 ps carried and the bank's 55 ps of
derated hold, is +0.7 ps (``u_xbar.g_bank[16]``, ``addr_in[3]``).
The memory may therefore have up to 10.7 ps of internal latency, a limit set by the hold into the bank inputs at FF
as sign-off reads it; the read data would allow 27.7 ps and the skew 43.1 ps.
The worst of the read registers' other paths has 17.2 ps of setup slack at SS, with the 10 ps that it does not
need.

The window is closed by hold cells at the bank inputs: 2,128 cells and 174.4 um2 (1.03% of the cell area), against
1,532 in release 1.3, since each bank input now needs 55 ps of hold.
Each bank's clock buffer is sized for a lead of 14 ps over its command registers at FF, among the buffers that keep
the lead at SS within 20 ps, because the banks are the earliest sinks and their lead at SS adds to the skew.
The report moves every bank by the same L.
Banks whose latencies differ within the window give no more skew on this layout: at SS the latest sink is a flop
(337.8 ps) and the earliest a bank at L = 0 (292.3 ps), and the latest bank at L = 10 ps (333.8 ps) stays below that
flop; at FF the same holds (222.9 ps against 224.1 ps).
Every figure here rests on the bank's typical-only view and is an estimate.

Release 1.2's final layout was built before the constraints carried the window, and it misses the window.
``make check-clock`` on that layout with these constraints gives 3.2 ps of hold slack into the bank inputs at FF at
L = 0 and -6.8 ps at L = 10 (``u_xbar.g_bank[18]``, ``wd_in[60]``), so it allows only 0 to 3.2 ps.
Its read data has 13.0 and 3.0 ps of setup slack at SS, and its skew is 54.2 and 44.2 ps at SS and 37.8 and 27.8 ps
at FF.
The worst of its read registers' other paths, from a ``select_copy`` register, has 6.9 ps of setup slack at SS.

To balance the block at the top, treat its registers as clocked at the mean arrival above after the edge at the
``clk`` pin, since the port budgets count from there.
Its tree has sinks at levels 9 to 12 (``handoff/clock_tree.txt``), so a top balanced to an earlier release must
move its clock to these arrivals.

Timing at the ports
-------------------

Each budget is the delay outside the block, from the clock edge at the mean arrival, that the block meets in
``func`` mode at 714 ps:

=========================================  ======================  ========================
Ports                                      Input delay (min, max)  Output delay (min, max)
=========================================  ======================  ========================
``probe_*``, ``build_*``, ``rst_n``        0, 320 ps               0, 320 ps
``bitmap_*``                               0, 250 ps               0, 250 ps
``scan_in``, ``scan_out``                  0, 320 ps               0, 320 ps
=========================================  ======================  ========================

``scan_en`` is held low in ``func`` mode, so it has no budget there.
It is timed in ``shift`` mode at 200 MHz, where every port has a budget of 0 to 1,000 ps.

Inputs are timed as driven by a ``BUFx2_ASAP7_75t_R`` and outputs with 5 fF of load.
Every input and output is registered at the pin, and the ready outputs and ``bitmap_valid`` come from registers that
drive only the pin.
The budgets are met with the hold slack and setup slack of the whole sign-off (``runs/release_1.3.rst``).

Measured on release 1.0's netlist with its SPEF (``runs/views_usage.rst``, commit 6053403), each port group needed the
following, counted from the clock edge at the ``clk`` pin without the clock uncertainty; the worst port of the group is
given.
These were not measured again on releases 1.2 to 1.6, whose clock arrives at the flops earlier or later than release
1.0's by up to a few tens of ps, so take them as a guide and time the top against release 1.6's models:

==========  ============================  ==============  ==============
Group       Figure                        SS              FF
==========  ============================  ==============  ==============
``probe``   input setup, hold             61.3, 183.4 ps  -1.2, 147.6 ps
``probe``   clock to output, max and min  469.3, 406.2    283.4, 247.2
``build``   input setup, hold             31.8, 183.8     -22.5, 146.9
``build``   clock to output, max and min  469.3, 396.5    275.6, 240.5
``rst_n``   input setup, hold             -6.7, 192.5     -34.4, 138.7
``bitmap``  input setup, hold             35.8, 197.3     -12.8, 141.6
``bitmap``  clock to output, max and min  561.6, 379.3    317.1, 229.8
``scan``    input setup, hold             -27.1, 223.5    -60.4, 153.8
``scan``    clock to output, max and min  528.6, 375.7    311.6, 226.8
==========  ============================  ==============  ==============

The hold requirements are large because they hold the block's own clock latency.
An input driven from a register of the top that is clocked at the block's mean arrival meets them with its budget's
minimum delay of zero, so the top needs no hold delay of its own there.

Reset and configuration
-----------------------

``rst_n`` is synchronous and active low, and is registered twice at the pin.
It may be asserted for a single edge.
From the first edge at which it is sampled low, ``probe_ready``, ``build_ready`` and ``bitmap_valid`` are low.
After release the clear sweep runs, and the ready outputs rise 259 edges after the first edge at which ``rst_n`` is
sampled high (at most 300 by the interface).
A reset leaves the filter unconfigured, so probes return ones and build keys are dropped.
Before the first commit after every reset, the join engine must write every row of both coefficient matrices and then
commit, because a row that is not written keeps an unknown value (``interface.rst``, sections Configuration state and
Reset).

Scan
----

``scan_en`` high selects shift.
The ``shift`` mode (``constraints/shift.sdc``) times ``clk`` at 200 MHz with ``scan_en`` free, so it covers the shift and capture paths and ``scan_en`` itself into every scan flop and clock gate, with a budget of 0 to 1,000 ps on every port.
It must be held low in functional operation.
The 16 chains run from ``scan_in[i]`` to ``scan_out[i]``, all on the south edge, and invert between cells, since the
scan flops have only an inverting output:

==========  ===========  ==============
Chains      Region       Flops each
==========  ===========  ==============
0 to 3      north arm    1,567 to 1,568
4 to 14     corner       1,430 to 1,431
15          east arm     2,049
==========  ===========  ==============

The chains are stitched on the clock tree as built, leaf by leaf (``layout.rst``, Scan chains), so their order
changes with every layout.
``handoff/scan_chains.tsv`` lists each chain's length and ports, and its flops in shift order with each flop's clock
leaf, for pattern generation.
No chain has a lock-up latch.
The chains hold the 222 spare flops too (section Spare cells).
The scan shift simulation of ``make signoff`` shifts a pattern through all 16 chains of the final netlist.
No pattern set or fault coverage is delivered with the block.

Spare cells
-----------

The block holds 36 clusters of spare cells for metal-only changes after tape-out, 1,836 cells in 207.3 um2 (1.24% of
the standard-cell area), and every flop of the logic lies within 33.0 um of a cluster's centre (``make check-spares``).
A cluster holds 6 scan flops, 12 inverters, 10 buffers, 8 AND gates, 6 OR gates, 6 AND-OR and OR-AND gates and 3 tie
cells, all RVT (``layout.rst``, Spare cells).
The gates' inputs are tied low and their outputs are open; the spare flops are clocked from the tree, sit in the scan
chains and hold a tied-low input.
Every spare is free in release 1.6.
``handoff/spare_cells.tsv`` lists every spare with its cell, place, cluster and input nets, and
``doc/images/spare_cells.png`` shows the clusters.
The spares are in the netlist, the timing models and the power figures, and the equivalence check and LVS pass with
them.

Power
-----

The block has one supply, ``VDD`` at 0.7 V nominal, with ``VSS``.
At the workload, sign-off in the clean ``make signoff`` of release 1.6 gives 278.4 mW at TT, of which
237.0 mW (7.4 mW a bank) is in the 32 banks and 41.4 mW in the standard cells, and a worst static drop of 1.72%
(12.1 mV, on ``VSS``), with the block fed at its M9 pins from ideal supplies (``runs/release_1.6.rst``); release 1.5
gave 278.1 mW, 41.1 mW of it in the standard cells, and a drop of 1.72%.
Both are estimates, since the banks' power comes from their abstract view, with no layout behind it.
Sign-off's drop analysis counts each bank at that 7.4 mW, more than the specification's 3.5 mW a bank.

The specification allows 3% of static drop per rail, and in a hierarchy the drops of every level add up.
This block takes 1.72% of it on its worse rail, which leaves 1.28% (9.0 mV) for the top's grid and bumps up to the
block's M9 pins.

Reports
-------

``make handoff`` writes the views and six reports from the final layout into ``handoff/``, each headed by the
rule, the DEF and the commit that wrote it:

===========================  ====================================================================================
Report                       Main figures (release 1.6 layout)
===========================  ====================================================================================
``pin_order.tsv``            526 signal pins: 409 west, 83 and 1 on the notch edges, 33 south, as in release 1.1
``clock_SS.txt``,            each bank's arrival and lead, flops by region and role, 337.8 ps insertion delay and
``clock_FF.txt``             45.4 ps skew at SS, port registers within 8.2 ps of the mean arrival at SS and 7.6 ps
                             at FF, and the SRAM latency window with its slack at both ends
``clock_tree.txt``           root at the concave corner, one buffer whose single branch (1,640 buffers, 249 clock
                             gates) reaches every sink, sinks at levels 9 to 12
``hold_buffers.txt``         1.37% of cell area in 2,796 hold cells: 1.03% at bank inputs, 0.02% at scan inputs,
                             0.10% behind input ports, 0.23% elsewhere; the spares apart
``scan_chains.tsv``          16 chains of 1,411 to 2,010 flops, each flop in shift order with its clock leaf,
                             and no lock-up latch
``spare_cells.tsv``          1,836 spare cells in 36 clusters, each with its cell, place, cluster and input nets
===========================  ====================================================================================

What the top owes the block
---------------------------

- ``clk`` at 1.4 GHz on its M6 pin, with the top's registers balanced to the block's mean arrival (295.5 ps at SS,
  193.5 ps at FF), or the difference taken from the port budgets.
- Every input within its budget from the mean arrival, and every output's load path within its budget.
- A 5% cell-delay derate on the timing model's delay arcs.
- Hold margin of its own: the block has +0.7 ps of hold slack at FF with 10 ps of SRAM latency carried, and a block
  timed flat inside a top can read hold a few ps worse than alone, so time the block flat with the top before
  tape-out.
- SRAMs whose internal clock latency is 0 to 10 ps (``Clock``).
- ``rst_n`` synchronous to ``clk``, and a full configuration and commit after every reset.
- ``scan_en`` held low in functional operation.
- ``VDD`` and ``VSS`` on every M9 strap, with at most 1.28% of static drop from the bumps to the straps.
- The banks' layout in the merged GDS.
