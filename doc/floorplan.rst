Floorplan
=========

The block is an L: a rectangle of core width W and height H = W/2 less its northeast quarter, where the join engine sits.
Each of the three remaining quadrants is W/2 wide and H/2 tall.
The corner quadrant (southwest) holds the probe ingress, the lanes, the insert engine, the packet decoder and, near the concave corner, the crossbar hub and the bitmap packer.
The east arm (southeast) holds banks 0 to 15 and the north arm (northwest) banks 16 to 31.

.. image:: images/floorplan.png
   :width: 100%

The picture shows the banks (blue), the M5, M8 and M9 straps of the power grid, the blocked notch and the signal pins (green).
``make layout-picture`` draws it from the floorplan stage's DEF with ``scripts/layout_picture.py``.

The floorplan is made by ``flow/floorplan.py``, which sizes the outline and places the banks, and ``flow/pins.py``, which places the pins.
Both read ``flow/settings/floorplan.tcl`` and write Tcl that the floorplan stage (``flow/1_floorplan.tcl``) sources.
``scripts/check_floorplan.py`` holds the placed design to the rules on this page.

Outline
-------

The core is sized so that the standard cells of the synthesized netlist and the 32 banks fill 63% of the L:

.. math::

   0.75\,W H = \frac{A_\mathrm{cells} + 32 \times 702.24\ \mu m^2}{0.63}, \qquad H = W/2

so :math:`W = \sqrt{(A_\mathrm{cells} + 22{,}472) / (0.63 \times 0.375)}`.
The quadrant width W/2 is then rounded up to a multiple of 0.216 um, four site widths, so that the four bank pairs of an arm fall on the site grid, and the quadrant height H/2 is rounded to whole rows (0.27 um).
The quadrant width must hold four pairs with channels wide enough for taps (see below), so W is at least 389.232 um, and the quadrant height two banks and a spine of at least 13 um with its row halos, so H is at least 195.48 um, whatever the cell area.

The synthesized netlist of the frozen RTL (commit 9b1b8bd, three lanes) has 87,375 cells of 13,690 um2 (LEF sizes, banks excluded, ``runs/signoff_full.rst``, section RTL freeze), which gives W = 391.235 um.
``make floorplan`` rounds that up to a core of 391.392 x 195.48 um (die 393.552 x 197.64 um), with 63.0% utilization over the L (``build/layout/floorplan.json``).
The height is the rows' minimum, and the spine of 13.74 um keeps the outline at 2:1; a 14.5 um spine would have made the core 197.1 um tall.
The outline was fixed at RTL freeze (RTL of commit 9b1b8bd) by setting ``core_width`` to 391.392 um in ``flow/settings/floorplan.tcl``, so that later netlists keep it.
The locked limits fix the same die with a goal on its area between 77,700 and 77,800 um2, which sign-off measured at 77,782 um2 in the clean ``make signoff`` of commit 6053403 (``runs/signoff_closure.rst``).

The die is the core grown by 1.08 um (four rows) on every side, notch edges included.
Pins sit on the die edge (on the notch edges 0.1 um inside it) and the banks are flush with the core edge.

Banks
-----

Each arm holds 16 banks in two rows of eight, one row along each of its long edges.
The banks of a row form four mirrored pairs, and the two banks of a pair face each other across a vertical channel.
All bank pins lie on the west edge of the macro, so the west bank of a pair is mirrored (MY) and the east bank is not (R0).
The lower row is also flipped in y (R180 and MX), so that the read data pins of both rows face the spine, where the read chain runs, and the eleven clock, address and control pins face the arm's outer edges.
With the read data pins at the outer edges, the channels' corners at the notch edge overflowed in global routing, where the die margin leaves few tracks.
The backs of neighbouring pairs abut, and the outer pairs are flush with the core edge, so no row stands beside a bank in a gap too narrow for a tap.

The pair pitch is W/8, and the channel is the rest of the pitch after two banks:

=========================  ==========================  ==================================================
Size                       Value (W = 391.392 um)      Rule
=========================  ==========================  ==================================================
Pair pitch                 48.924 um                   W/8
Channel                    15.484 um                   W/8 - 2 x 16.72 um, at least 14 um of rows plus halos and two sites
Spine                      13.74 um                    H/2 - 2 x 42 um, at least 13 um plus the halos
Row halo at a bank         0.54 um (x), 0.27 um (y)    two sites and one row, to keep pin access clear
=========================  ==========================  ==================================================

Rows shorter than 14 um beside a bank would get no tap, so the channel must keep 14 um of rows after the halos and after the rows are cut to whole sites.
Each bank's pins must lie on M4 tracks (0.048 um pitch from 0.012 um), so each row is moved up (lower rows) or down (upper rows) by less than one track to the nearest place where they do.
The east arm's upper row is kept one further track below the north arm's lower row, because their corners meet at the concave corner and M4 needs 0.048 um between them.

A bank's number is read from its instance name (``u_xbar.g_bank[N].u_slice.u_sram.u_ram``).
Within an arm, the slot is 4 x column + 2 x row + side, where column 0 is the pair nearest the concave corner, row 0 is the lower row and side 0 the west bank of the pair.
A channel column therefore holds four consecutive banks, which is the group that the arm's AND-OR read chain selects from at that column.

=======  ===============  ===================  ==============================
Banks    Arm              Column 0 at          Orientation (lower, upper row)
=======  ===============  ===================  ==============================
0-15     east (SE)        x = W/2, going east   R180 and MX, MY and R0
16-31    north (NW)       x = W/2, going west   R180 and MX, MY and R0
=======  ===============  ===================  ==============================

The bank command registers sit in the channels, next to the pins they drive.
The spine carries the commands along the arm and the read chain back to its inner end.
The east spine opens straight into the corner quadrant, 42 um below the concave corner.
The north spine reaches it through the innermost channel of its lower row, which opens into the corner quadrant 16 to 32 um west of the concave corner.

Arm read registers
------------------

Each arm's read register (``u_xbar.g_arm[N].u_chain.rd_data``, 256 flops) is fixed at the inner end of its spine before global placement, because the register feeds the lanes' compare and the insert engine's decision in the corner quadrant.
The east arm's register takes the first 16 um of its spine from the corner quadrant's edge, and the north arm's a 16 um stretch of its spine centred over the innermost channel of its lower row, where the spine turns down to the corner.
``flow/read_registers.tcl`` puts the bits in bit order into free slots of the spine's rows, 10 sites apart, so that the chain's last gates and the buffers toward the corner can sit between them.
Left to itself, timing-driven placement spread the east arm's register over the arm (x = 190 to 370 um), and the paths from it to the insert engine missed by up to 152.5 ps at placement (``runs/layout_read_registers.rst``, commit 17dc2c4).

Notch
-----

Nothing is placed or routed in the notch.
The floorplan has no rows there, a placement blockage covers it, and routing blockages cover it on every metal and cut layer.
The routing blockages start 0.2 um inside the notch, and the pins on the notch edges stand 0.1 um back from the edge, because the router treats the die's notch as an obstruction and its end-of-line keep-out on M5 and M6 reaches 0.048 um.

Pins
----

===================================  ====================================  =======  ======================
Pins                                 Edge                                  Layer    Order
===================================  ====================================  =======  ======================
``probe_*``, ``rst_n``, ``build_*``  west edge of the corner quadrant      M4       south to north
``bitmap_*``                         north-facing edge below the notch,    M5       west to east
                                     from 2.16 um east of the corner
``clk``                              east-facing notch edge, halfway       M6
                                     up to the first M8 strap
``scan_*``                           south edge of the corner quadrant     M5       west to east
===================================  ====================================  =======  ======================

Pins are 0.192 um apart (four tracks) and keep 2.16 um from the corners.
On the west edge the probe, reset and build groups share the free length equally between them.
Within a group, the control pins come first and then each bus in bit order, so ``probe_data[64k+63:64k]`` (key k) is a contiguous run.
The scan pins are spread evenly along the south edge, with ``scan_in[i]`` beside ``scan_out[i]`` and ``scan_en`` in the middle.
``flow/pins.py`` writes the full pin order, with positions, to ``build/layout/pin_order.tsv`` for the join engine.

Power grid
----------

=====  ===========  ===================  ==================================================
Layer  Direction    Width, pitch         Role
=====  ===========  ===================  ==================================================
M1/M2  horizontal   0.018 um, each row   rails along the cell rows
M5     vertical     0.12 um, 5.4 um      straps over the rows and over every bank
M8     horizontal   1.0 um, 10.8 um      straps, placed midway between the notch's edges
M9     vertical     1.6 um, 21.6 um      straps, and the block's supply pins
=====  ===========  ===================  ==================================================

Each bank's M4 supply stripes reach the M5 straps run over it, at 2.7 um, by M4-M5 vias.
The M8 straps are offset so that the east arm's top edge lies midway between two of them, because a strap there would bring M5 stubs and stacked vias under the bitmap pins; ``flow/floorplan.py`` works the offset out, and the clock pin sits midway between the corner and the first strap above it.
The M5 straps reach M8 through stacked vias, whose cuts are set 0.078 um apart so that V6 keeps its spacing, in at most eight rows so that the M6 landing stays under M6's largest width of 0.64 um.
M8 reaches M9 with cuts 0.114 um apart.
Signals route on M2 to M7, so M8 and M9 carry the grid alone.

Taps
----

Taps (``TAPCELL_ASAP7_75t_R``) are placed every 50 um in each row, offset by 25 um between neighbouring rows, and at both ends of every row piece.
Because a cell shares each of its wells with a neighbouring row, no cell is more than 25 um from a tap along either well, inside the kit's 30 um.

Clock tree
----------

``clk`` enters at the concave corner, where the tree's root buffer sits, so the far ends of both arms and the west edge of the corner quadrant are at similar distances from the root.
The tree is built over every flop and clock gate with the banks' clock pins taken off the clock net first, because the tree builder would otherwise give the banks a tree of their own.
Its wires are estimated on M5, where the tree is routed, rather than with the platform's average resistance.
Its buffers are SLVT BUFx12 and BUFx16f under a BUFx24 root, and its skew is bounded at 30 ps (``-max_skew``), so that the tree builder does not trade skew for slack and the banks' lead fits within the 60 ps budget.

The RTL instantiates every clock gate as ICGx1, and the tree builder sizes each one (RVT or LVT ICG cells) for the branch that it drives.
An ICGx1 took 38 to 51 ps at the slow corner to drive the buffer at the root of its gated branch, which is more than the tree builder allows for (``runs/layout_clock_skew.rst``, layout of commit 49025b5).
Left at that size, the gated branches, above all those of the bank command registers, arrived up to 25 ps after the rest of the tree, and the other branches were padded to meet them.
The sizes change no function, and the final netlist is proved equal to the RTL with them.

After the tree is built, each bank's clock pin is hung, through a buffer of its own beside the pin, on the net that feeds the clock gate of its command registers (``ce``, ``we``, address and write data).
The bank is then clocked ahead of the registers that drive its inputs by the gate's delay and the gated tree, less its own buffer.
The buffer is sized from a short list (BUFx2 to BUFx8 in RVT, BUFx6f to BUFx16f in LVT) for a lead of 14 ps in the fast corner, which is where the bank's 50 ps hold requirement binds (an estimate from the bank's typical-only view).

Tree as built
~~~~~~~~~~~~~

``make handoff`` traces the tree from ``clk`` through the final DEF with ``scripts/clock_tree_report.py`` and writes ``handoff/clock_tree.txt``.
The figures here come from that report on the release 1.2 layout (``runs/release_1.2.rst``).
The ``clk`` pin lies 0.4 um from the concave corner, and the root buffer (BUFx24) is placed beside it at (195.3, 98.4) um, in the corner quadrant.
The root drives one BUFx16f at (144.3, 76.8) um, and the tree splits into two branches one level below that:

- The west branch starts at (93.9, 76.8) um and serves the corner quadrant's 11,704 western flops and most of the north arm (4,002 flops and 9 banks), through 1,183 buffers and 216 clock gates.
- The east branch starts at (195.5, 75.7) um and serves the east arm (1,965 flops and 16 banks), the corner quadrant's eastern 3,958 flops and the east end of the north arm (2,202 flops and 7 banks), through 419 buffers and 33 clock gates.

Cells and sinks are counted in the region that holds their centre:

================  ========  ============  ===========  ======  =====  ===========
Region            Buffers   Bank buffers  Clock gates  Flops   Banks  Sink levels
================  ========  ============  ===========  ======  =====  ===========
North arm         550       16            76           6,204   16     6 to 10
East arm          149       16            16           1,965   16     7 to 10
Corner quadrant   905       none          157          15,662  none   8 to 10
================  ========  ============  ===========  ======  =====  ===========

A level counts the buffers and clock gates from ``clk`` to a sink, so a bank counts its own buffer.
The tree has 1,604 buffers (the tree builder's 1,572 and the 32 bank buffers), no inverters and 249 clock gates, and no clock cell lies in the notch quadrant.
Most of the tree's buffers are BUFx6f and BUFx8 in SLVT (976 and 347 of them), since the tree builder may use those sizes from release 1.2 on (``flow/settings/cts.tcl``).
The plan called for three balanced branches from the concave corner, one for each region (``design_review.rst``, finding M9).
The tree builder kept its own topology instead, so the north arm has no branch of its own and is reached through the corner quadrant, and both branches share the corner quadrant and the north arm.
The targets are met with this tree (``handoff/clock_SS.txt``: 307.2 ps of insertion delay, and 54.2 ps of skew at SS, an estimate that counts each bank from its clock pin), so it was not rebuilt, and ``design_review.rst`` lists the departure (D1).

Bank clock lead and hold cells
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``handoff/clock_SS.txt`` and ``handoff/clock_FF.txt`` give each bank's lead over the earliest of its own command registers.
In the fast corner, where the bank's hold requirement binds, the early lead is 5.8 to 16.6 ps, and 24 of the 32 banks lead by less than 14 ps.
The lead is the delay of the command registers' clock gate and of the gated branch below it, less the bank's own buffer.
The tree builder sizes each gate for its branch, so behind a strong gate the gated branch is short, and where the gate sits among its registers even the fastest bank buffer leads by less than 14 ps.
Hold repair pads the inputs of those banks instead.
At the slow corner the lead is larger (8.3 to 29.5 ps late), because the bank's buffer slows more than the SLVT tree, and it adds to the skew.

``handoff/hold_buffers.txt`` places every chain of hold cells by where it ends or starts, on the same layout:

==========================================  =====  ==========  ====================
Place                                       Cells  Area, um2   Share of cell area
==========================================  =====  ==========  ====================
Bank inputs                                 201    11.85       0.07%
Scan inputs of scan flops                   79     5.50        0.03%
Behind input ports                          134    13.21       0.08%
Ahead of output ports                       0      0           0%
Elsewhere (register to register)            361    33.61       0.20%
All                                         775    64.17       0.39%
==========================================  =====  ==========  ====================

In release 1.1 the scan inputs took 6,434 of the 8,855 hold cells, because the chains were stitched before the tree
existed and a flop's ``SI`` was often driven from a flop on another branch.
With the chains stitched leaf by leaf on the tree, and the hold cells that the extracted timing does not need removed,
the scan inputs take 79 (``runs/release_1.2_recovery.rst``).
The bank's view gives no internal clock latency, so a bank counts from its clock pin, and every lead, skew and arrival at a bank is an estimate that rests on the bank's typical-only view.

Scan chains
-----------

Every flop is replaced by its scan twin (``SDFHx*``, same size and threshold) after the floorplan, keeping its name.
The chains are stitched in the clock tree stage, once the tree is built, so that each flop's scan input is driven from
a flop on the same clock leaf wherever the chain allows (``layout.rst``, Scan chains).
The flops are sorted into the three quadrants by where they lie, and the 16 chains are shared out in proportion to each
quadrant's flops, at least one each, as in release 1.1.
Within a quadrant the order visits the nearest clock leaf not yet visited, one branch of the tree at a time, and the
flops of a leaf nearest first, and the quadrant's order is cut into chains of equal length.
Every scan flop is then fixed in place (FIRM), so that the legalization that follows each repair keeps each flop in its
chain's quadrant.
Each ``scan_out`` pin is driven by a buffer of its own (``scan_out_buffer_N``) placed at the pin, because the port
buffers are placed before the chains exist and sign-off wants a buffer at every port.
Chains 0 upward take the north arm, then the corner, then the east arm.
Because the flops keep only QN, each chain inverts between cells.
``handoff/scan_chains.tsv`` lists each chain's flops in shift order with their leaves.
