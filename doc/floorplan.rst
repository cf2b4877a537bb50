Floorplan and clocking
======================

The unit is laid out around its data flow. The eight tester tiles stand in one row along the south
edge, tile 0 at the west. Bank k of the plane cache stands directly north of tile k, so a record
leaves its bank and enters its tile without crossing another column. Between the two rows runs a
logic band that carries the plane broadcast, the miss OR, the clock trunk and the per-column logic.
Blocks enter at the west end of the band and results leave at its east end. Fills and miss requests
use the north edge, above the banks that the fills are written into.

Size
----

We sized both levels from their first synthesis, not from the early estimates. The unit came out at
a little more than half of the estimated size.

===================  =============  ===============================  ===============================
Level                Estimate       First synthesis                  Source
===================  =============  ===============================  ===============================
``hiz_tile``         24,000 cells   12,461 cells, 1,429 flops,       run record *hiz_tile: first
                                    2,233 synthesis buffers          placement at full size*
``hiz`` (own logic)  16,000 cells   13,201 cells, 3,937 flops,       synthesis report of the top's
                                    48 clock gates, 743 synthesis    first flow run
                                    buffers
Unit                 208,000 cells  about 113,000 cells              8 tiles and the top
===================  =============  ===============================  ===============================

The planned size is therefore about 113,000 cells, synthesis buffers included, and 11 SRAM macros.
A quick Yosys run of the top before the flow had given about 10,600 cells. EVALUATORS stays at 18,
because one block per cycle needs it, and nothing is added to reach the earlier figure.

Tile outline
------------

The floorplan stage removes the 2,233 synthesis buffers and counts every flop as the scan flop that
will replace it. That leaves 1,437 um2 of cells. At 58% the core needs 2,478 um2, and a core of
34.668 x 71.280 um with a 1.08 um margin gives a die of 36.828 x 73.440 um. The height is a whole
number of row pairs, so the die is 1:1.994 rather than exactly 1:2. After placement and repair the
cells fill 62% of the core (1,539 um2, run record *hiz_tile: scan enable tree and synthesis
buffers*). Hold repair after the clock tree added 988 buffers in the first route (run record
*hiz_tile: first route and whole sign-off*), and the routed tile now fills 67% of the core
(1,638 um2, run record *hiz_tile: hold margin for flat timing*).

Every tile pin is on the north edge, on M5, one pin per track (0.048 um). The 402 signal pins span
about 19.6 um in the middle of the edge, in this order from west to east:

- ``in_record[237:0]``, highest bit first, so that the record bits leaving the bank's west edge
  (``rd_out[0]`` lowest) reach the tile without crossing;
- ``in_valid`` and ``in_plane[0:113]``;
- ``cfg_compare``, ``cfg_clear_depth``, ``tile_index`` and ``rst_n``;
- the scan pins;
- ``out_valid`` and ``out_code``, towards the result stage at the east end.

``clk_core`` sits alone at the centre of the edge with three spare tracks on each side. The tile
routes on M1 to M6, in the ring between its core and its edge too. Its abstract therefore blocks
all six layers over the whole die, pins included. The top reaches each pin on M5 from outside the
edge and routes over a tile on M7 only.

The tile's port budgets leave the top its share of each cycle:

================================================  ==========  ===============================
Tile ports                                        Budget      Top's path
================================================  ==========  ===============================
``in_*``, ``cfg_*``, ``tile_index``, ``rst_n``    500 ps in   broadcast register or bank to
                                                              the pin
``out_*``                                         450 ps out  pin to the result stage
``scan_en``                                       625 ps in   377 ps at the top's port, about
                                                              250 ps of the band's buffer
                                                              chain
other ``scan_*``                                  377 ps      40% of the period
================================================  ==========  ===============================

Top outline
-----------

The top is 2:1 and holds its cells, tiles and macros at 53% of its core. With a 2.16 um margin
around the core, a die of height h needs (2h - 4.32)(h - 4.32) = A / 0.53, where A is the summed
area. The height is then rounded up to a multiple of 2.16 um (8 rows and 45 M4 tracks).

=====================================  ===============
Item                                   Area (um2)
=====================================  ===============
8 tiles, 36.828 x 73.440 um            21,637
8 x fakeram7_256x256, 33.25 x 84 um    22,344
3 x fakeregfile_64x64, 8.36 x 28 um    702
Top cells                              1,933
Sum A                                  46,616
=====================================  ===============

The top's first flow run gave a die of 427.68 x 213.84 um and a core of 88,702 um2, filled to
52.6% at the floorplan. Because the height is rounded, the outline stays the same for any top cell
area between about 1,400 and 2,300 um2. The first plan, with a tile of 46 x 93 um, had
474 x 237 um. The outline derived here is now a fixed figure of the floorplan stage (section
Outlines at RTL freeze).

Outlines at RTL freeze
----------------------

The RTL is frozen, so the measured areas above no longer move, and the outlines that 58% and 53%
give from them are the die areas that the limits hold as goals on ``die_area_um2``. Both floorplan
stages now set these outlines as fixed figures instead of computing them from the synthesized
netlist, so a change in synthesis moves no macro, pin or row. They print the starting utilization
that results, and the floorplan check fails when it is more than one point off 58% (tile) or 53%
(top).

=========  ===========================  ================  ====================================
Level      Die (um)                     die_area_um2      Measured area at the floorplan
=========  ===========================  ================  ====================================
hiz_tile   36.828 x 73.440              2,704.6           1,437 um2 of cells, 58.2% of the core
hiz        427.68 x 213.84              91,455.1          46,617 um2 of cells, tiles and macros,
                                                          52.6% of the core
=========  ===========================  ================  ====================================

Both areas come from the floorplan stage logs of the frozen RTL, and the sign-off runs report the
same ``die_area_um2``.

The macros are then placed as follows (macro and pin stage logs of the same run, in um from the
die's southwest corner):

=======================  ==========================================================================
Region                   Placement
=======================  ==========================================================================
Tile row                 y 2.16 to 75.60. Pitch 47.088, so the plain channels are 10.26 wide (at
                         most 12 allowed). The row runs from x 30.67 to 397.12, centred, which
                         leaves about 28.5 at the west end for the clock entry and input stage and
                         the same at the east end for the result stage.
Logic band               y 75.60 to 116.64 (41.04 high). The band is 40 where the outline allows,
                         rounded up to the row grid, and never under 34, which the register files
                         (28) and their halos need.
Bank row                 y 116.64 to 200.64. Bank k has its east edge on tile k's east edge,
                         unmirrored, with its pins on the west edge. The 13.8 wide strip west of
                         each bank takes its index and tag-compare logic.
North margin             y 200.64 to 211.68 (11.04). Fill skid buffer and the staging queue behind
                         the ``miss_`` port.
Replay register files    At the west end of the band, side by side at x 15.12, 36.29 and 57.89,
                         y 82.08 to 110.08, with about 13 in front of each for the pins on its
                         west edge.
=======================  ==========================================================================

Every macro is fixed, unmirrored (R0), with a 2.16 um halo in which the rows are cut. A soft
blockage keeps the global placer out of the channels between tiles, since cells drawn in there
crowd the channel mouths. The placer gets no other regions. The pins and macros pull the input
stage, the result stage and the fill logic to their ends.

The floorplan counts the top's flops at their synthesized size. Scan replacement then grows each by
0.073 um2, about 290 um2 for 3,937 flops, so the utilization after scan replacement is about 0.3
points higher. The floorplan check allows 1 point.

Signals route on M1 to M7 at the top. M8 and M9 carry only the power grid.

Pins
----

The top's pins are placed by edge, on M4 on the west and east edges and on M5 on the north edge, at
least 0.192 um apart and 4 um clear of the corners. The regions follow the tile and bank rows.

=======  ==========================================  =====  ========================================
Edge     Pins                                        Count  Region (um)
=======  ==========================================  =====  ========================================
West     ``scan_in*``, ``scan_out*``                 80     8 to tile top - 12 (8 to 63.6)
West     ``scan_en``, ``scan_mode``                  2      tile top - 12 to tile top - 4
                                                            (63.6 to 71.6)
West     ``blk_*``                                   164    tile top - 4 to band middle + 48
                                                            (71.6 to 144.1)
West     ``apb_*``, ``clk_apb``, ``rst_core_n``,     84     band middle + 48 to die top - 4
         ``rst_apb_n``                                      (144.1 to 209.8)
East     ``res_*``                                   106    band middle +- 40 (56.1 to 136.1)
North    ``miss_*``, ``fill_valid``, ``fill_ready``  31     8 to 44
North    ``fill_data*``                              256    48 to 176
SW       ``clk_core``                                1      corner pin on M4 at (0.2, 2.17)
=======  ==========================================  =====  ========================================

The 724 pins fit their regions with room to spare. The fullest region, the block input, needs
31.5 um of its 72.5 um at the minimum spacing.

Power grid
----------

The static drop limit of 3% per rail is shared out between the levels, because their drops add:
2.0% for the top and 1.0% for the tile. At the typical corner's 0.7 V that is 14 mV and 7 mV.

================  =====================================  ==========================================
Level             Layers                                 Notes
================  =====================================  ==========================================
``hiz_tile``      M1 and M2 rails under the rows,        The M6 straps are the tile's supply pins.
                  M5 straps north-south (0.12 wide,
                  5.4 pitch), M6 straps east-west
                  (0.288 wide, 5.4 pitch)
``hiz``           M1 and M2 rails, M5 and M6 straps      The M9 straps are the block pins. The M7
                  (5.4 pitch), M7 (0.544 wide,           straps cross the tiles' M6 straps and
                  10.8 pitch), M8 and M9 (1.6 wide,      connect to them. The banks and register
                  10.8 pitch)                            files have their rails on M4 and get M5
                                                         straps of their own at 2.16 pitch, since
                                                         a register file is narrower than the
                                                         core grid's pitch. The core grid stops
                                                         0.54 um from each SRAM and each tile.
================  =====================================  ==========================================

Two via arrays are set by hand. V6 uses a cut pitch of 0.34 x 0.08 um, because the default arrays
stand 34 nm apart against the deck's 45 nm. V8 uses a cut pitch of 0.114 um, because the default
arrays break the GDS's wire rules. The kit gives M8 and M9 no resistance, so the grid stage sets
one for each to let the drop analysis run.

The SRAMs are taken at 8 mW for each fakeram7_256x256 and 2 mW for each fakeregfile_64x64, 70 mW
for the eleven macros. The tiles draw their current through the top's M7 to M9 grid, so the top's
drop analysis loads each tile with its own power from the workload run. The routed tile's static
drop is 0.27% of the supply against its 1.0% (run record *hiz_tile: scan enable setup after
routing*). The top's first whole sign-off run found 4.3% on each rail against its 2.0%, at the
west end of the band, with M5 and M6 at 10.8 um, M8 and M9 at 21.6 um and the core grid stopping
2.16 um from each SRAM. On the same cells the grid above drops 1.39% on VDD and 1.54% on VSS (run
record *hiz: power grid on the first routed top*). With the tiles' halo still at 2.16 um, the
second route dropped 2.91% on VSS in the first row above tile 0, where the core straps stopped
short of the tile. With 0.54 um there too, the third route drops 1.39% on VDD and 1.54% on VSS
(run record *hiz: third route, signed off*).

Clock
-----

``clk_core`` arrives from the shader engine's spine at the southwest corner pin. From that pin,
insertion to every register and SRAM clock pin of both levels must stay within 595 ps, and skew
within 100 ps, to match the neighbouring raster blocks on the same spine. We split the insertion as
follows:

========================================  ==========
Part                                      Budget
========================================  ==========
Trunk and column taps (top)               260 ps
Tile tree, pin to flops                   260 ps
Margin                                    75 ps
Insertion limit                           595 ps
========================================  ==========

The trunk is planned as a designed tree on M7 with LVT buffers. It runs up the west margin from the
corner pin into the middle of the band (about 94 um), east along the band to its centre (about
214 um), and there splits east and west in a balanced binary tree to one tap per column, above each
tile's clock pin. The wire from the pin to every tap is then about 470 um (estimate from the macro
placement above), about 190 ps at the 40 ps per 100 um that the kit gives on M7 (design review,
DR-10).

Each tap drives the tile's clock pin, a short way south of it, and two balanced leaves:

- a register leaf for the band's flops, built to arrive with the tile flops;
- an SRAM leaf for the bank's ``clk`` pin, built to arrive about 60 ps earlier. The register
  files' ``rclk`` and ``wclk`` hang on the SRAM leaf of column 0, the nearest tap.

The early SRAM clock covers the macros' flat 50 ps hold at FF, which a balanced clock would
otherwise leave to hold buffers on some 2,100 macro inputs (about 28 ps each). A bank's ``clk`` pin
sits at the top of its west edge, about 104 um north of the band's middle, while its data pins are
lower on the same edge. Both leaves are still short next to the tile's tree, so each needs delay
built into it to meet its target.

The top's own flops are balanced to the tile flops' arrival. The port registers of ``blk_``,
``res_``, ``miss_`` and ``fill_`` sit on leaves with no clock gate, within 25 ps of their mean
arrival at SS and FF.

``clk_apb`` (5 ns) enters on the west edge with the APB pins and clocks only the APB registers. It
needs no designed tree.

The trees built so far
~~~~~~~~~~~~~~~~~~~~~~

In the tile, ``clock_tree_synthesis`` builds the tree with BUFx12 in LVT and the clock wires
estimated on M5. Insertion from the clock pin is 187 ps on average at SS, inside the tile's 260 ps,
and the skew over the tile's flops is 15 ps (run record *hiz_tile: scan enable setup after
routing*).

At the top, the clock tree stage builds the trunk itself and leaves only the leaves to the tool:

- BUFx16f buffers in LVT stand at fixed points: one beside the corner pin, one up the west margin
  at the middle of the band, one halfway to the band's centre, a balanced binary split from the
  centre, and a tap 3 um above each tile's clock pin. The trunk's nets carry a rule of double width
  and spacing on M4 to M7, and the router chooses the layer within that range.
- Each tap drives its tile's clock pin and a BUFx12 beside each SRAM clock pin of its column (the
  bank's ``clk``, and in column 0 the register files' ``rclk`` and ``wclk``).
- The column's ungated registers hang on one leaf, and its clock gates on heads of their own for
  each cluster of 20 um. Both start one stage ahead of the tap, since their trees below are deeper
  than the tile's from its pin. ``clock_tree_synthesis -clk_nets`` builds only those leaves, every
  net behind a clock gate, and ``clk_apb``.
- Delay buffers in front of each register leaf, clock-gate head and SRAM buffer then bring every
  leaf to the tile flops' arrival (the tile's pin plus the middle of the tile view's clock paths),
  and the SRAM pins to 30 ps ahead of it.

At the clock tree stage, with placement parasitics and no derates, this gives at SS a spread of
36 ps over the top's 3,834 ``clk_core`` registers (487 to 523 ps), port registers within 14 ps of
their mean, SRAM pins 24 to 38 ps ahead of the registers' mean, and 54 ps of skew over both levels
with the SRAM pins counted (clock tree stage log, run record *hiz: third route, signed off*). At FF
the SRAM lead is -3 to 8 ps, and hold repair covers the macros' 50 ps. The trunk is routed with
double spacing at normal width, since double width left rect-only violations that the router could
not clear.

After routing, with the sign-off parasitics, the clock report gives 506.6 ps of insertion at SS,
port registers within 17.6 ps of their mean (13.3 ps at FF), the top's registers within 40 ps of
each other, tile flops at 399 to 507 ps and SRAM pins at 361 to 431 ps. The skew over both levels
is 84.6 ps at SS, 56.3 ps at TT and 42.4 ps at FF. The SRAM lead comes out larger on the routed
wires than the tree stage estimates it. With the 60 ps lead of the plan built at the tree
stage, the second route's SRAM pins came at 330 to 414 ps and the skew at SS was 114.5 ps (run
records *hiz: second route, with the clock trunk* and *hiz: third route, signed off*).

Sign-off counts the skew of one level's registers only, so the insertion and skew over both levels
are measured by a script of our own (``make check-clocks``) on the two levels' sign-off netlists
and parasitics.

Scan
----

Each level has its own chains, a chain never mixes the two clocks, and no chain holds more than
about 1,000 flops. Every tile's chains come out to the top's ports, and tile k drives top-level
chains 4k to 4k + 3. The chains are stitched by location after placement. The scan input of each
flop takes the inverted output of the one before, because the ASAP7 scan flops have only QN, so a
chain with an odd number of flops inverts. The RTL ties the scan outputs low as a stand-in at both
levels, and the stitching stage removes the ties.

============  ============  ==========  ===================================  ===============
Level         Domain        Scan ports  Flops per chain                      Inverting
============  ============  ==========  ===================================  ===============
``hiz_tile``  ``clk_core``  0 to 3      357, 358, 357, 357                   0, 2, 3
``hiz``       ``clk_core``  32 to 38    548, 547, 548, 548, 548, 547, 548    33, 37
``hiz``       ``clk_apb``   39          103                                  39
============  ============  ==========  ===================================  ===============

The chains are those of the run records *hiz_tile: first route and whole sign-off* and *hiz: first
route and whole sign-off*.

The tile's 1,429 flops are cut into four strips by x with equal counts. Each chain runs down the
west half of its strip and back up the east half, row by row, so that it starts and ends at the
north edge by the scan pins. Each scan port has a buffer beside its pin.

The top's 3,834 ``clk_core`` flops are cut by height into seven bands with equal counts. Each chain
runs east along the south half of its band and back west along the north half, in columns of
5.4 um, so that it starts and ends near its ports on the west edge. Chain 39 holds the 103
``clk_apb`` flops. The first stages of the reset and handshake synchronizers stay on their chains,
but no chain ends on one, because its output would then reach a scan port unsynchronized.

Scan shift runs both clocks at 10 ns with ``scan_en`` and ``scan_mode`` high. In function
``scan_mode`` is a static test-mode select held at 0, and the functional constraints set it so by
case analysis. ``scan_en`` is also the test enable of every clock gate.

Inside the tile ``scan_en`` drives a three-level tree by location (one root buffer, about six
branches, leaves of about 40 flops), 183 ps from the pin. The clock gates' test enables hang on the
root buffer, because a gate is clocked about 150 ps ahead of its flops and the leaves' two extra
buffers would miss its gating check. That leaves the top about 250 ps to bring the enable from its
own port to the eight tiles.

At the top the enable splits at the port. The tiles get a fixed chain of four buffers in the band,
one over each pair of tiles, whose nets repair may size but not split. The top's own flops and clock
gates hang below a second buffer, as a tree grouped by location (about 24 sinks to a leaf, eight
leaves to a branch). At placement the chain brought the enable to tile 7 at 709 ps, 25 ps after the
tile wants it (run record *hiz: first placement at full size*).

``scan_mode`` gets a chain of the same kind beside it, and one buffer for the reset bypass gates.
Both modes hold the port by case analysis, so neither ``buffer_ports`` nor repair buffers its net,
which reached the tiles unbuffered at 0.350 ns of slew in the second route.

The tiles' scan inputs and outputs run up to 400 um between a west port and a tile's north edge.
The placement stage gives each of these 64 wires repeaters of its own (BUFx12f in LVT), about every
60 um from the port's buffer up into the band and east along it, staggered along the band and over
eight rows, and keeps their nets from repair. In the second route, later setup repair had taken
out the repeaters east of x = 117 um, and the wire into tile 7 missed setup with 0.73 ns of slew.
In the third route the worst of these wires has 12.9 ps of slack at SS (run record *hiz: third
route, signed off*).

The tile's scan shift simulation of its final netlist (``make tile-scan-shift``) passes on all
four chains and rejects a copy with chain 1 broken. The top's (``make top-scan-shift``) passes on
all 40 chains through the eight tile copies and rejects a copy with one top chain and one tile
chain broken.
