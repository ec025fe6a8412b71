Hand-off views in use
=====================

The hand-off views of the routed block were read the way a top reads them: the abstract in a fresh router session,
the GDS in KLayout, and the timing models in a wrapper top, timed against the block's own netlist and SPEF.
The first run was at commit f663872, on the final DEF ``build/layout/5_final.def`` (written 17:49 UTC, SHA-256
``21d7c37d840ac3b0...``), whose stage digests equal the inputs of that commit.
Every figure comes from it unless it names a later commit.
``make views`` wrote the views from that DEF at the same commit.
Each command ran under ``timeout``, with four threads in every router session (``PNR`` in ``tools/tools.mk``
names the router), and the figures are those of its last run:

============================================================================  =========  ====  ============
Command                                                                       Time       Exit  Log
============================================================================  =========  ====  ============
``make views`` (the GDS was older than the DEF, so everything was rewritten)  49 s       0     --
``make views`` again                                                          4 s        0     nothing done
``$PNR -exit scripts/views_lef_report.tcl``                                   under 1 s  0     ``lef_report.log``
``$PYTHON_EXE scripts/views_gds_report.py``                                   89 s       0     ``gds_report.log``
``$PNR -exit scripts/views_timing_compare.tcl``, netlist, SS and FF           3 to 4 s   0     ``timing_*.log``
``$PNR -exit scripts/views_timing_compare.tcl``, models, SS and FF            1 s each   0     ``timing_*.log``
``python3 scripts/views_timing_table.py --models model model_derated``        1 s        0     ``table.txt``
``$PNR -exit scripts/views_top_route.tcl``                                    7 s        1     ``top_route.log``
============================================================================  =========  ====  ============

The scripts take ``PLATFORM_DIR``, ``VIEWS_DIR`` (``build/layout/views``) and ``VIEW_TOP`` (``alaotra_cf``) from the
environment, and the timing script also ``VIEW_CORNER``, ``VIEW_KIND`` and ``COMPARE_DIR``.
The logs and scratch files are in ``build/views-usage/``.

Abstract
--------

``views_lef_report.tcl`` reads the technology LEF and ``alaotra_cf.lef`` alone and sorts every pin to its edge.
The macro is ``CLASS BLOCK``, ``SIZE 393.552 BY 197.64``.
Its obstructions are the same two boxes on each of its 20 layers (LVTN to Active, M1 to M9 and Pad), which together
make the L: (0, 0) to (393.552, 99.9) and (0, 99.9) to (197.856, 197.64).
None of them reaches into the notch, from (197.856, 99.9) to (393.552, 197.64).

==================================  ====  =====  ==========  ======================  =======================================
Edge                                Pins  Layer  Inset (um)  Span (um)               Ports
==================================  ====  =====  ==========  ======================  =======================================
West                                409   M4     0           y 2.160 to 96.648       ``probe_*`` (271), ``rst_n``,
                                                                                     ``build_*`` (137)
South                               33    M5     0           x 5.040 to 190.632      ``scan_in`` (16), ``scan_out`` (16),
                                                                                     ``scan_en``
East                                0     --     --          --                      --
North                               0     --     --          --                      --
Notch, north-facing (y = 99.9)      83    M5     0.1         x 200.016 to 215.784    ``bitmap_*``
Notch, east-facing (x = 197.856)    1     M6     0.1         y 100.160 to 100.192    ``clk``
==================================  ====  =====  ==========  ======================  =======================================

That makes 526 signal pins, with ``VDD`` and ``VSS`` as 18 M9 straps each.
Every signal pin lies under the obstruction of its own layer.
The pins on the notch edges stand 0.1 um back from the outline, as the floorplan places them, so the abstract's
obstruction also covers the strip between each of them and the notch.

``views_top_route.tcl`` then places the abstract in a small top and routes five of its pins from the top's own
ports on M2 to M7: ``clk``, ``bitmap_valid`` and ``bitmap_ready`` on the notch edges, ``probe_valid`` on the west edge
and ``scan_en`` on the south edge.
The west and south nets routed clean, but each net to a notch pin shorts against the block's obstruction across that
strip:

::

   views_top: Short, net:clk inst:u_block, (209.1920, 111.6800) - (209.3760, 111.7120) on Layer M6
   views_top: Short, net:bitmap_valid inst:u_block, (211.5360, 111.2360) - (211.5600, 111.4200) on Layer M5
   views_top: Short, net:bitmap_ready inst:u_block, (211.7280, 111.2360) - (211.7520, 111.4200) on Layer M5
   views_top: router violations 3, unrouted nets 0

The block sits 11.52 um from the top's corner, so the shorts run from x 197.672 to 197.856 for ``clk`` and from
y 99.716 to 99.9 for the bitmap pins, in the block's coordinates: the pin itself and the 0.1 um strip up to the
outline.
All 84 notch pins stand back the same way, so as written the abstract let a top reach them only through a short.

Commit 2143455 opens a slot in the obstruction of each notch pin's layer, from the pin out to the notch edge, as wide
as the pin and 0.072 um either side.
That is the spacing that the technology asks next to a wide shape, which the router takes the obstruction for: with
slots only one minimum spacing (0.024 um) wider than the pin, the same three nets gave six ``Metal Spacing``
violations against the slot's sides instead of the shorts.
The strip between the pins and the notch edge holds no metal in the GDS on any layer (a KLayout query of the strips
y 99.81 to 99.9 and x 197.76 to 197.856 found only the outline), so the slots hide nothing.
``views_top_route.tcl`` now joins every notch pin (83 bitmap pins and ``clk``), ``probe_valid`` and ``scan_en``, each
to a top port straight across from it, and on the views of commit 2143455 all 86 nets route with no violation:

::

   views_top: net clk           wire   207.33 um
   views_top: net probe_valid   wire    11.52 um
   views_top: net scan_en       wire    11.52 um
   views_top: 86 nets joined to the block's pins
   views_top: router violations 0, unrouted nets 0

On M5 the obstruction is now the L less 83 slots of 0.168 um along y 99.8 to 99.9, and on M6 the L less one slot of
0.176 um at ``clk`` (``lef_report_after.log``).

GDS
---

``views_gds_report.py`` looks for a layout of ``fakeram_256x64`` in every GDS file under
``$FLOW_HOME/platforms/asap7``.
There are four (the RVT, LVT, SLVT and SRAM-threshold cell libraries) and none holds that cell.
The banks therefore stay empty cells of their abstract's size, and the merge holds only the kit's cell layouts that
``flow/gds.py`` already streamed in, so no merged file was written.

===============  =====  =========  =====
Kind             Cells  Instances  Empty
===============  =====  =========  =====
Top              1      --         0
Kit cells, RVT   87     198,832    0
Kit cells, LVT   101    50,181     0
Kit cells, SLVT  68     5,608      0
Bank             1      32         1
Via cells        17     1,270,861  0
===============  =====  =========  =====

The top cell is ``alaotra_cf``, and ``fakeram_256x64`` is the only empty cell.
The GDS bounding box, from (0, 0) to (393.552, 197.64) um, equals the LEF ``SIZE`` and the extent of the DEF
``DIEAREA``, whose L polygon the top cell also holds on layer 235/0.
The pin shapes match the abstract: 409 on M4, 116 on M5, 1 on M6 and 36 supply straps on M9.

The top cell also holds a single box on layer 31/0 that covers the whole notch, from (197.856, 99.9) to
(393.552, 197.64).
It is the DEF's placement blockage over the notch, which KLayout writes on a layer number of its own choice because the
platform's layer map names no layer for it.
It is no part of the layout, but a top that merges this GDS carried it over the block that sits in the notch.
Every other shape lies inside the L.

Commit aaeadc6 streams the GDS without placement blockages.
On the GDS of that commit ``views_gds_report.py`` (73 s) finds no shape outside the die polygon, and the top cell's own
shapes are the routing, pins and labels on 19/0 to 90/251 and the outline on 235/0 alone
(``gds_report_after.log``).
The final DEF did not change, so the cell counts above stand.

Timing models
-------------

``views_timing_compare.tcl`` times, at one corner a session, either the netlist ``alaotra_cf.v`` with
``alaotra_cf.spef``, or the corner's Liberty model instanced in a wrapper whose ports join the block's pins directly.
Both read the views' own constraints (``build/layout/views/sdc``, without driving cells), with two changes: each input
and output delay is taken from the clock edge at the ``clk`` pin, since the model has no register to serve as the
reference pin, and the plain model run leaves out the derates, which a model is expected to carry.
A third run (``model_derated``) keeps them.
``scan_en`` is held at 0 in all of them, as in the sessions that wrote the models.

From each port's setup and hold slack, with the 714 ps period, the 20 ps and 8 ps uncertainties and the port's delays
(D), ``views_timing_table.py`` gives, from the clock edge at the ``clk`` pin and without the uncertainty:

- setup requirement = 714 - 20 - D(max) - setup slack (how long before the edge an input must arrive)
- hold requirement = D(min) - 8 - hold slack (how long after the edge it must stay)
- clock to output, max = 714 - 20 - D(max) - setup slack, and min = hold slack + 8 - D(min)

Each figure is the worst of the group's ports (the largest, and the smallest for the minimum clock to output).
The hold requirements are large because they include the block's own clock insertion (285 to 316 ps at SS in the
model's ``max_clock_tree_path``).

======  ==========  ====================  ============  ============  ============  ==============  ============
Corner  Group       Quantity (ps)         Netlist+SPEF  Model         Difference    Model, derated  Difference
======  ==========  ====================  ============  ============  ============  ==============  ============
SS      ``probe``   setup requirement     61.3          61.3          -0.0          61.3            -0.0
SS      ``probe``   hold requirement      183.4         183.4         +0.0          183.4           +0.0
SS      ``probe``   clock to output, max  469.3         447.6         -21.8         469.9           +0.6
SS      ``probe``   clock to output, min  406.2         427.3         +21.0         405.9           -0.3
SS      ``build``   setup requirement     31.8          31.8          +0.0          31.8            +0.0
SS      ``build``   hold requirement      183.8         183.8         +0.0          183.8           +0.0
SS      ``build``   clock to output, max  469.3         447.2         -22.1         469.5           +0.2
SS      ``build``   clock to output, min  396.5         417.4         +20.9         396.5           -0.0
SS      ``rst_n``   setup requirement     -6.7          -6.7          +0.0          -6.7            +0.0
SS      ``rst_n``   hold requirement      192.5         192.5         +0.0          192.5           +0.0
SS      ``bitmap``  setup requirement     35.8          35.8          -0.0          35.8            -0.0
SS      ``bitmap``  hold requirement      197.3         197.3         +0.0          197.3           +0.0
SS      ``bitmap``  clock to output, max  561.6         535.0         -26.6         561.8           +0.2
SS      ``bitmap``  clock to output, min  379.3         399.2         +19.9         379.3           -0.0
SS      ``scan``    setup requirement     -27.1         -27.1         +0.0          -27.1           +0.0
SS      ``scan``    hold requirement      223.5         223.5         -0.0          223.5           -0.0
SS      ``scan``    clock to output, max  528.6         503.8         -24.8         529.0           +0.4
SS      ``scan``    clock to output, min  375.7         395.2         +19.5         375.5           -0.3
FF      ``probe``   setup requirement     -1.2          -1.2          +0.0          -1.2            +0.0
FF      ``probe``   hold requirement      147.6         147.6         +0.0          147.6           +0.0
FF      ``probe``   clock to output, max  283.4         270.2         -13.2         283.7           +0.3
FF      ``probe``   clock to output, min  247.2         260.0         +12.8         247.0           -0.2
FF      ``build``   setup requirement     -22.5         -22.5         -0.0          -22.5           -0.0
FF      ``build``   hold requirement      146.9         146.9         -0.0          146.9           -0.0
FF      ``build``   clock to output, max  275.6         262.7         -12.9         275.8           +0.2
FF      ``build``   clock to output, min  240.5         253.1         +12.5         240.4           -0.1
FF      ``rst_n``   setup requirement     -34.4         -34.3         +0.0          -34.3           +0.0
FF      ``rst_n``   hold requirement      138.7         138.7         +0.0          138.7           +0.0
FF      ``bitmap``  setup requirement     -12.8         -12.8         +0.0          -12.8           +0.0
FF      ``bitmap``  hold requirement      141.6         141.6         +0.0          141.6           +0.0
FF      ``bitmap``  clock to output, max  317.1         302.2         -14.9         317.3           +0.3
FF      ``bitmap``  clock to output, min  229.8         241.7         +12.0         229.7           -0.1
FF      ``scan``    setup requirement     -60.4         -60.4         +0.0          -60.4           +0.0
FF      ``scan``    hold requirement      153.8         153.8         +0.0          153.8           +0.0
FF      ``scan``    clock to output, max  311.6         296.9         -14.8         311.7           +0.1
FF      ``scan``    clock to output, min  226.8         238.8         +11.9         226.8           +0.0
======  ==========  ====================  ============  ============  ============  ==============  ============

The same 525 data ports are timed in every run, and ``scan_en`` in none.
The model's ``minimum_period`` equals the netlist's minimum period at both corners (693.94 ps at SS, 516.61 ps at FF).

Differences above 5 ps
~~~~~~~~~~~~~~~~~~~~~~

Every input requirement agrees within 0.3 ps port by port, but every one of the 100 outputs differs by more than
5 ps at both corners in the plain model run: by 20.2 to 26.6 ps (maximum) and 19.5 to 25.5 ps (minimum) at SS, and by
12.1 to 14.9 ps and 11.9 to 14.5 ps at FF.
The model's clock-to-output arcs are written without the 5% cell and net derate of the block's constraints, while its
setup and hold arcs include it.
On the worst output at SS the netlist gives 528.64 ps, of which the clock tree takes 280.33 ps and the scan flop
91.00 ps:

::

   280.33 ^ u_engine.entry_data[990]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
   371.34 v u_engine.entry_data[990]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
   523.01 v scan_out_buffer_3/Y (BUFx2_ASAP7_75t_L)
   528.64 v scan_out[3] (out)

The model's arc for ``scan_out[3]`` gives 503.84 ps, which is 528.64 / 1.05.
The earliest output (``scan_out[13]``) arrives at 375.73 ps in the netlist and 395.21 ps in the model, which is
375.73 / 0.95.
With ``set_timing_derate -cell_delay`` at 0.95 and 1.05 applied to the model at the top, the two arcs give 529.03 ps and
375.45 ps, and every figure of the table agrees within 0.6 ps.
Without that derate the model is optimistic for both checks at the top: for setup after the outputs by up to
26.6 ps at SS and 14.9 ps at FF, and for hold by up to 25.5 ps at SS and 14.5 ps at FF.
A top must therefore derate the model's delay arcs as the block's constraints do, and leave its check arcs alone.
``doc/integration.rst`` (section Views) says so.

The other usual causes were ruled out.
Neither run gives ``clk`` or any input a driving cell.
The clock insertion is inside the model's arcs, which the agreement of the requirements shows.
Both runs read the same bank view.
Both runs also read the same SPEF: the flow extracts once, with the platform's ``rcx_patterns.rules``
(``flow/5_final.tcl``), and the FF model was written on that SPEF too, so every FF figure above rests on the same RC as
SS and not on a fast RC corner.
The bank's view is typical only, so figures on paths through a bank are estimates, but no port path starts or ends
at a bank (the netlist runs count 0 paths from the inputs into the 32 banks and 0 from them to the outputs).

2,465 drivers have no parasitics in the netlist runs.
Each is the ``CON`` output of an adder cell whose net has no load, so they change no port figure.

What was not run or not checked
-------------------------------

- The TT model was not compared, and no corner was timed on a fast RC extraction, because there is none.
- ``scan_en`` has no arc in any model, because the views are written in ``func`` mode with ``scan_en`` held at 0. Scan
  shift at 200 MHz has no model, so a top cannot time ``scan_en`` from these views.
- The hand-off constraints (``alaotra_cf.sdc``) take every port delay from ``u_engine.extra_line[68]$_DFF_P_/CLK``,
  an internal pin. They serve the netlist only, and were not applied to the model.
- The small top routed five nets without a power grid. The M9 supply pins, antenna rules and a top's DRC and LVS on
  the merged GDS were not checked.
- The banks have no layout, so the merged GDS is incomplete for a tape-out, and no XOR of the GDS against the DEF was
  run.
- The notch shorts and the 31/0 box were found by the first run at commit f663872 and fixed at commits 2143455 and
  aaeadc6. After the fixes the LEF report, the GDS report, the top's routing and the timing comparison were run again
  on the views of commit 2143455; every slack table of the comparison came out byte-identical.
- The top's routing joins the notch pins from the top's own edge straight across the notch; a join engine whose
  pins lie elsewhere in the notch was not tried.
