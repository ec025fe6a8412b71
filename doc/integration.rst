Integration
===========

Alaotra-CF is delivered as one hardened, flat block in ASAP7 for a 1.4 GHz clock.
This page gives what you need to place it in the accelerator: its views, its outline and pins, and the clock, reset,
timing, scan and power requirements at its boundary.
The ports and their protocols are in ``interface.rst``.

Views
-----

``make views`` writes every view into ``build/layout/views/`` from the final layout (``layout.rst`` lists them).
The timing models are written one corner a session (SS, TT and FF), and from constraints without the inputs' driving
cell, so a model's arcs start at its pins.
Every arc that passes through a bank rests on the bank's typical-only view and is an estimate.
The banks are ``fakeram_256x64`` abstracts, so the GDS holds them as empty cells of that name, and you must merge their
layout with the block's.

Outline and pins
----------------

=======================  ==================================================================================
Item                     Value
=======================  ==================================================================================
Die (bounding box)       393.552 x 197.64 um, the abstract's ``SIZE``
Core (bounding box)      391.392 x 195.48 um, 1.08 um inside the die on every side
Core area of the L       57,382 um2
Notch                    the northeast quarter, free of cells, pins and metal on every layer
Signal layers            M1 to M7, pins on M4 (west), M5 (north-facing and south) and M6 (``clk``)
Supply pins              ``VDD`` and ``VSS`` as the M9 straps, 1.6 um wide at a 21.6 um pitch
=======================  ==================================================================================

The abstract's obstructions cover the L alone, so the join engine can sit in the notch and route over it on any layer.
The probe, reset and build pins are on the west edge of the corner quadrant, the bitmap pins on the north-facing edge
below the notch, ``clk`` on the notch's east-facing edge near the concave corner, and the scan pins on the south edge
(``floorplan.rst``, section Pins).
``make floorplan`` writes every pin with its edge, layer and position to ``build/layout/pin_order.tsv``.

Clock
-----

``clk`` drives a single tree whose root buffer sits at the concave corner.
The final layout (commit 9a31a38, ``build/layout/reports/5_final_clock_arrivals.txt``) gives these arrivals from the
``clk`` pin, with the 5% derates, counting each bank from its clock pin:

==============================  ==============  ==============
Figure                          SS (late)       FF (early)
==============================  ==============  ==============
Insertion delay, largest        317.2 ps        --
Skew over flops and banks       43.2 ps         29.2 ps
Port registers from the mean    10.7 ps         6.8 ps
==============================  ==============  ==============

The port budgets count from the mean clock arrival at the block's registers, as the constraints set them
(``at_mean_arrival``), so the top must deliver ``clk`` to the pin that much ahead of its own registers' mean arrival,
or give the block's budgets the difference.
The timing models carry the insertion delay in their arcs.

Timing at the ports
-------------------

Each budget is the delay outside the block, from the clock edge at the mean arrival, that the block meets in
``func`` mode at 714 ps:

=========================================  ======================  ========================
Ports                                      Input delay (min, max)  Output delay (min, max)
=========================================  ======================  ========================
``probe_*``, ``build_*``, ``rst_n``        0, 320 ps               0, 320 ps
``bitmap_*``                               0, 250 ps               0, 250 ps
``scan_*``                                 0, 320 ps               0, 320 ps
=========================================  ======================  ========================

Inputs are timed as driven by a ``BUFx2_ASAP7_75t_R`` and outputs with 5 fF of load.
Every input and output is registered at the pin, and the ready outputs and ``bitmap_valid`` come from registers that
drive only the pin.
Hold at the inputs is met at the block's pins with a minimum input delay of zero, so the top needs no delay of its own
there.

Reset
-----

``rst_n`` is synchronous and active low, and is registered twice at the pin.
It may be asserted for a single edge.
From the first edge at which it is sampled low, ``probe_ready``, ``build_ready`` and ``bitmap_valid`` are low.
After release the clear sweep runs, and the ready outputs rise 259 edges after the first edge at which ``rst_n`` is
sampled high (at most 300 by the interface).
The block must be configured and committed again after every reset (``interface.rst``, section Reset).

Scan
----

``scan_en`` high selects shift, which is timed at 200 MHz (``shift`` mode, ``constraints/shift.sdc``).
It must be held low in functional operation.
The 16 chains run from ``scan_in[i]`` to ``scan_out[i]`` and invert between cells, since the scan flops have only an
inverting output:

==========  ===========  ==========
Chains      Region       Flops each
==========  ===========  ==========
0 to 3      north arm    1,546 to 1,547
4 to 14     corner       1,423 to 1,424
15          east arm     1,984
==========  ===========  ==========

The chains are stitched by location, so their order changes with every layout.
``build/layout/scan_chains.txt`` lists each chain's flops in shift order for pattern generation.
No pattern set or fault coverage is delivered with the block.

Power
-----

The block has one supply, ``VDD`` at 0.7 V nominal, with ``VSS``.
The static IR-drop limit of 3% per rail covers the block alone, with each bank counted at 3.5 mW.
A drop in the top-level grid comes on top of the block's, so the top must leave the block its share.
At the workload, sign-off gives 281.3 mW and a worst static drop of 1.72% over both rails, fed over the M9 pins (``runs/signoff_full.rst``); both are estimates, since the banks are abstract.
