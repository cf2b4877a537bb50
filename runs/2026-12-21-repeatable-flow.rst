Repeatable flow
===============

In short: two builds of one commit from clean checkouts in different folders give the same tile
and the same top at every stage, views included. Three causes were found and fixed: the order of
splitnets in synthesis and the order of the SRAM groups in the top's leaf balancing, both in our
own scripts, and OpenROAD's ``optimize_mirroring``, which visits nets of equal length in an order
that follows heap addresses and is now replaced by a mirroring pass of our own
(flow/scripts/mirror.tcl). The last section gives the diff of the two builds of the release run.

Two builds of one commit, from checkouts in different folders at the pinned thread counts, gave
different tiles at sign-off: setup +13.2 against +11.8 ps and hold +9.8 against +9.0 ps. The two
synthesized netlists hold the same cells and the same 1,472 alias buffers, which insbuf places
between nets that Yosys keeps as aliases. In 996 of them, though, one instance name connects a
different pair of nets, because the buffers were created in a different order:

::

   70292,70293c70292,70293
   <     .A(\g_difference[0].u_difference.u_slope_b.group_generate[0] ),
   <     .Y(\g_difference[0].u_difference.u_slope_b.group_generate[76] )
   ---
   >     .A(\g_rows[0].u_rows.u_row8.group_generate[0] ),
   >     .Y(\g_rows[0].u_rows.u_row8.group_generate[200] )

The path of the checkout was not the cause. The canonicalized RTLIL that enters the mapping script
was byte-identical in both builds, because the source attributes carry paths relative to the
repository. Three runs of the unchanged ORFS script from one checkout gave three different netlists.
We saved the design after each of the script's last steps in two runs. It was identical after abc
and differed in wire order after splitnets:

::

   11. Executing SPLITNETS pass (splitting up multi-bit signals).
   12. Executing OPT_CLEAN pass (remove unused cells and wires).
   13. Executing HILOMAP pass (mapping to constant drivers).
   14. Executing INSBUF pass (insert buffer cells for connected wires).

Yosys's splitnets keeps the wires that it splits in a map keyed by their heap address, so it
creates the one-bit wires in a different order in every run. The later passes keep that order,
and insbuf numbers its buffers from it.

The fix is flow/scripts/synth.tcl, which the tile and the top name as SYNTH_SCRIPT in their
config.mk. It defines a splitnets procedure that runs the pass and then sorts the design by name
(write_rtlil -sort to /dev/null), and then it sources the ORFS script. Because ORFS's import of
the Yosys commands skips names that already exist, the procedure is kept. Synthesis stops with an
error if the sort did not run. We saw it stop when an import that replaces the procedure was
used. Both synthesis stamps in the Makefile list the script.

Tile stages after the fix
-------------------------

We cloned the repository twice, into folders whose paths differ in length, each with a build
folder of its own. We ran make tile-synth and make top-synth TILE_VIEWS=views in both, and then
took the tile to 7_final.odb. The two clones ran side by side up to global route, and detailed
route ran in one clone at a time.

================================  =====================================  ================================
Tile netlist (1_synth.v)          Before                                 After
================================  =====================================  ================================
Signed-off build, clean checkout  7141db5b..., 5289671a...               (not rebuilt)
Three runs from one checkout      2a42dcbb..., 52bd8555..., 011a2d17...  ae54504b... in all three
Two clones                        (not run)                              ae54504bd52bb10246da2b1e1818708d
================================  =====================================  ================================

The top's netlist is 7556f656ec036287e6ce0883637a9abf in both clones. Two runs of the unchanged
ORFS script on the top gave this same netlist, so the top was not seen to vary before the fix.

After the fix, every stage of the tile repeated exactly in both clones:

- every .odb from 2_1_floorplan to 7_final is byte-identical (5_1_grt.odb cd1e4ed6...,
  5_2_drt.odb ca8023b6..., 7_final.odb c687fbd8...), including detailed route at 8 threads;
- every report under build/hiz_tile/reports is identical, and the stage logs are identical apart
  from run times;
- 7_final.v and 7_final.def are identical, and 7_final.spef differs only in its \*DATE line.

Both clones end at a worst setup slack of 14.50 ps and a worst hold slack of 10.38 ps in the
7_final report. The main build, rebuilt after the change, gave the same files at every stage.

Both levels in the first release build
--------------------------------------

The first release build (run record *Release 1.0: builds of 9e5d6af and 680b2fc*) built both levels
from two clean clones again, in folders whose paths differ in length, with the post-route ECO stage
in the flow. Both clones were made at b6169c1 and built the tile to detailed route. They were then
brought to 1f40882, which adds the ECO stage and the top's hold margin and changes no input of an
earlier stage, so that ``make signoff`` rebuilt from the ECO stage on, and to 9070e1d, which changes
only the committed views, while the top was being built. The two clones ran side by side, except
that the second was held while the first finished the top's detailed route.

::

   == hiz_tile
   1_synth.v: same ae54504bd52bb10246da2b1e1818708d
   2_1_floorplan.odb: same d47a5f58ce36f7ad2dd6c0c6cb7bb9b8
   2_3_pins.odb: same 101e9021c4400237dc594ebb9330d5a1
   2_4_scan.odb: same 0db49146c03b23aee7ca11e1f9403d4d
   2_5_pdn.odb: same 494018f775b9afa7c08df8cd75173b20
   3_1_gplace.odb: same 9df120fc99e10d3c20b9a62e11317d05
   3_2_place.odb: same efd0648b4363a8b9f13d692261fd29b1
   4_1_scan_stitch.odb: same 6bdec4af6f8c0fa3a79a071e220a1a61
   4_2_cts.odb: same a499da8c221594dfb6e3336902bff7a8
   5_1_grt.odb: same cd1e4ed64c80fd652e82cf711bb16300
   5_2_drt.odb: same ca8023b609b69a394fb55308aa6da358
   6_eco.odb: same 0da4b01dda376b1c64afcdd0253bbf33
   7_final.odb: same fa38d97338fea1069eaff1d5444431fb
   7_final.v: same d01e9fc7599902531dff3085d546175b
   7_final.def: same 1493146fba9e5b228d90e4c7b6d01464
   7_final.gds: same b37357c3102c6d4f36d66edd350a9a21
   7_final.spef: same apart from *DATE
   reports/6_eco.txt differs only in its runtime line (481 s against 484 s)
   views/hiz_tile.lef, hiz_tile_ss.lib, hiz_tile_tt.lib, hiz_tile_ff.lib, hiz_tile.gds: same
   == hiz
   1_synth.v: same 7556f656ec036287e6ce0883637a9abf
   2_1_floorplan.odb: same 53b1c51911d582426eb43109ab525e3d
   2_2_macros.odb: same bf5b2f2109767d1109907450ae9d3385
   2_3_pins.odb: same 06a258d2bd167b25a003d96c6d846439
   2_4_scan.odb: same e2c60d8c3c370f0437bf19b943be31f6
   2_5_pdn.odb: same 9d72ccf6d5e93b230adc11bd58133eba
   3_1_gplace.odb: same 858f2028bd20dda7168f423bf873127e
   3_2_place.odb: same 331b18ace161fef32a06f798a1591089
   4_1_scan_stitch.odb: same 96e94b3123a6a65839e0189b441a086f
   4_2_cts.odb: DIFFER 93a64f4cc2ad2326278eda8813e7ee1c 1544c2a3e9f8fd136164df7d5490691b

The tile repeats exactly through sign-off's inputs, the views that the top reads included. The top
repeats through scan stitching and no further. Its tree stage logs are identical in both clones
up to the mirroring step (8,377 against 8,379 cells mirrored), and the stage report differs only
in the total negative slack with the scan enable free (-147,341.67 against -147,336.81 ps).

Cause at the top
----------------

We ran the tree stage twice more from the first clone's 4_1_scan_stitch.odb, saving the database
after each step. Both runs agree after clock_tree_synthesis and differ after leaf balancing, while
their logs agree to the last figure. The delay buffers are the same, but they are inserted in
another order, so that the names clock_delay17909 to clock_delay17918 and others go to other
places. Leaf balancing walks the SRAM clock buffers with ``array names sram_buffer``, and that
array is keyed by the SRAMs' database handles, whose text carries a heap address. Tcl returns the
names of an array in the order of their hash, so the order of the SRAM groups changes with the
addresses from run to run. Every later step of the stage then starts from a different netlist.

The fix (680b2fc) walks the tile groups by column and the SRAM groups by the names of their
SRAMs. It changes the top from the tree stage on, so both levels were built again (next sections).

Spread of the first release build's two tops
--------------------------------------------

The two tops, built from one commit in two clean checkouts, differ from the tree stage on. Setup
and hold are sign-off's (``signoff run`` on placement, routing and slack in the second clone,
whole runs in the first):

====================================  ==============  ==============  ===========
Figure                                First clone     Second clone    Difference
====================================  ==============  ==============  ===========
Hold buffers, tree and global route   2,189 + 294     2,189 + 300     6
Setup at global route (ps)            +1.99           +1.83           0.16
Hold at global route (ps)             +8.03           +7.42           0.61
Router violations after routing       0               0               0
Standard cells                        22,171          22,177          6
Vt swaps in recovery                  7,035           7,092           57
Leakage at TT after recovery (uW)     16.26           16.12           0.14
Setup at SS, sign-off (ps)            +14.78          +7.91           6.87
Hold at FF, sign-off (ps)             +1.98           +2.53           0.55
Cell area (um2)                       3,550.9         3,551.2         0.3
Wire length (um)                      488,331         488,460         129
====================================  ==============  ==============  ===========

Both tops pass setup and hold at sign-off. The setup figure moves most, by 6.9 ps, because the
two tops are placed and routed apart from the tree stage on.

Both levels after the fix of the group order
--------------------------------------------

Two new clones of 680b2fc, in folders whose paths differ in length and depth, each built both
levels from an empty build folder at the pinned thread counts, side by side. The first ran
``make signoff`` (run record *Release 1.0: builds of 9e5d6af and 680b2fc*); the second ran
``make tile top``.
The second clone's top detailed route was held for 35 minutes while the first's ran. The diff of
the two builds, by MD5 of each stage's output:

::

   == hiz_tile
   1_synth.v: same ae54504bd52bb10246da2b1e1818708d
   2_1_floorplan.odb: same d47a5f58ce36f7ad2dd6c0c6cb7bb9b8
   2_3_pins.odb: same 101e9021c4400237dc594ebb9330d5a1
   2_4_scan.odb: same 0db49146c03b23aee7ca11e1f9403d4d
   2_5_pdn.odb: same 494018f775b9afa7c08df8cd75173b20
   3_1_gplace.odb: same 9df120fc99e10d3c20b9a62e11317d05
   3_2_place.odb: same efd0648b4363a8b9f13d692261fd29b1
   4_1_scan_stitch.odb: same 6bdec4af6f8c0fa3a79a071e220a1a61
   4_2_cts.odb: same a499da8c221594dfb6e3336902bff7a8
   5_1_grt.odb: same cd1e4ed64c80fd652e82cf711bb16300
   5_2_drt.odb: same ca8023b609b69a394fb55308aa6da358
   6_eco.odb: same 0da4b01dda376b1c64afcdd0253bbf33
   7_final.odb: same fa38d97338fea1069eaff1d5444431fb
   7_final.v: same d01e9fc7599902531dff3085d546175b
   7_final.def: same 1493146fba9e5b228d90e4c7b6d01464
   7_final.gds: differs only in the dates of its library and structure records
   7_final.spef: same apart from *DATE
   reports/6_eco.txt differs only in its runtime line (467 s against 466 s)
   views/hiz_tile.lef, hiz_tile_ss.lib, hiz_tile_tt.lib, hiz_tile_ff.lib: same
   == hiz
   1_synth.v: same 7556f656ec036287e6ce0883637a9abf
   2_1_floorplan.odb: same 53b1c51911d582426eb43109ab525e3d
   2_2_macros.odb: same bf5b2f2109767d1109907450ae9d3385
   2_3_pins.odb: same 06a258d2bd167b25a003d96c6d846439
   2_4_scan.odb: same e2c60d8c3c370f0437bf19b943be31f6
   2_5_pdn.odb: same 9d72ccf6d5e93b230adc11bd58133eba
   3_1_gplace.odb: same 858f2028bd20dda7168f423bf873127e
   3_2_place.odb: same 331b18ace161fef32a06f798a1591089
   4_1_scan_stitch.odb: same 96e94b3123a6a65839e0189b441a086f
   4_2_cts.odb: DIFFER 98382b1d3e2a53e631d7f2965b69a14f a13e2708e3e0565854d714f1b0b82014

The tile is the same as in the first release build at every stage. Its GDS carries the time at
which it was written in the header of the library and of each structure: a comparison of the two
files record by record, with those dates left out, finds all 1,683,796 records equal. In the first
release build both clones wrote it within the same minute.

The top still differs from the tree stage on. The two stage logs agree up to the last step of the
stage, where ``optimize_mirroring`` mirrored 8,379 instances in the first clone and 8,377 in the
second. A listing of every instance (name, cell, location, orientation) and every net's pins from
both databases differs in the orientation of two flops,
``u_result.g_entry[5].data[49]$_DFF_P_`` and ``u_result.g_entry[5].data[53]$_DFF_P_``, and in
nothing else.

Second cause at the top
-----------------------

We ran the tree stage four more times from the first clone's 4_1_scan_stitch.odb, two in each
clone's folder, saving the database after the tree, leaf balancing, trimming, detailed placement,
the scan order, design repair, setup repair, hold repair and mirroring. All four runs gave the
same database at every one of those steps, and the first clone's 4_2_cts.odb at the end. The
order fix therefore holds: leaf balancing now repeats. The folder was not the cause, since two of
the four runs were made in the second clone's folder and gave the first clone's result.

The second clone's build had taken the other branch at the last step. ``optimize_mirroring`` in
OpenROAD's detailed placer keeps each net's bounding box in a hash map keyed by the net's address,
copies the map into a list in its hash order and sorts the list by half-perimeter wire length with
an unstable sort. Nets of equal length keep the hash order, which changes with the heap addresses
from run to run, and the greedy pass then visits candidate instances in another order. Where two
candidates share a net, the first one mirrored changes the gain of the second. One run in six
took the other order at the top's tree stage; the tile and the top's placement stage, which call
the same command, gave the same result in both clones in both release builds.

This is a fault of the tool's command, not of the flow's inputs. The flow is made repeatable by
replacing the command with a mirroring pass of our own at each of its four calls (section
Mirroring pass of our own).

Spread of the two tops after the fix
------------------------------------

Setup, hold and wire length are sign-off's: the release run's whole run in the first clone, and
``signoff run`` on placement, routing and slack in the second:

====================================  ==============  ==============  ===========
Figure                                First clone     Second clone    Difference
====================================  ==============  ==============  ===========
Hold buffers, tree and global route   2,189 + 307     2,189 + 294     13
Setup at global route (ps)            +1.83           +1.99           0.16
Hold at global route (ps)             +7.42           +8.03           0.61
Router violations after routing       0               0               0
Standard cells                        22,184          22,171          13
Vt swaps in recovery                  3,636           3,636           0
Leakage at TT after recovery (uW)     24.86           24.94           0.08
Setup at SS, sign-off (ps)            +8.83           +17.06          8.23
Hold at FF, sign-off (ps)             +3.52           +6.39           2.87
Cell area (um2)                       3,551.7         3,550.9         0.8
Wire length (um)                      488,513         488,330         183
====================================  ==============  ==============  ===========

The spread is of the size that the first release build showed, where leaf balancing also
differed: two mirrored flops of 8,379 move setup at sign-off by 8 ps. Both tops pass setup and
hold at sign-off. The release run's top misses the clock slew at TT on one leaf, 71.2 ps against
60 ps (run record *Release 1.0: builds of 9e5d6af and 680b2fc*); a run of the clock check alone
on the second clone's top gives
55.7 ps on the same leaf, which passes.

Mirroring pass of our own
-------------------------

flow/scripts/mirror.tcl replaces ``optimize_mirroring`` at all four calls: the shared placement
script (the tile), the top's placement stage, and both tree stages. It sums the half-perimeter of
every signal and clock net of at most 64 pins, sorts the nets by that length and then by name,
and visits the placed core cells of each net by name. A cell not yet visited is mirrored about
its vertical axis (R0 to MY, MX to R180) when that makes the summed length of its own nets
strictly shorter. Fixed and locked cells, macros and the tiles stay as they are. The order
depends only on the database, so the same database gives the same result.

It gains what the command gained. Half-perimeter before and after each call, in um:

==========================  ================================  ================================
Call                        optimize_mirroring (680b2fc)      Own pass (release run)
==========================  ================================  ================================
Tile, placement stage       38,593 to 37,931, 3,428 cells     38,299 to 37,623, 2,534 cells
Tile, tree stage            51,050 to 50,143, 4,078 cells     51,050 to 50,143, 3,182 cells
Top, placement stage        417,572 to 415,674, 6,374 cells   415,825 to 413,880, 5,405 cells
Top, tree stage             445,765 to 442,969, 8,379 cells   445,085 to 442,326, 7,769 cells
==========================  ================================  ================================

The columns come from two builds, and the pass leaves out nets of more than 64 pins, so the sums
before differ. The gain is the same within 0.1 points at every
call. Two runs of the top's placement and tree stages from one database, side by side, gave the
same tree database before the release run was started.

Both levels in the release run
------------------------------

The release run (run record *Release 1.0*) built both levels in two clean clones of the
repository, in two folders, each from an empty build folder at the pinned thread counts, side by
side: ``make signoff`` in the first and ``make tile top`` in the second. The diff of the two builds,
by MD5 of each stage's output, after both had built the top to its views:

::

   == hiz_tile
   1_synth.v: same ae54504bd52bb10246da2b1e1818708d
   2_1_floorplan.odb: same d47a5f58ce36f7ad2dd6c0c6cb7bb9b8
   2_3_pins.odb: same 101e9021c4400237dc594ebb9330d5a1
   2_4_scan.odb: same 0db49146c03b23aee7ca11e1f9403d4d
   2_5_pdn.odb: same 494018f775b9afa7c08df8cd75173b20
   3_1_gplace.odb: same 9df120fc99e10d3c20b9a62e11317d05
   3_2_place.odb: same d430eb411314d9e036eedecb88157a21
   4_1_scan_stitch.odb: same 6bdec4af6f8c0fa3a79a071e220a1a61
   4_2_cts.odb: same f2fba41cd253e6fd187a74242b3942b0
   5_1_grt.odb: same 43a0af26f5d3f110af05f94c858529d1
   5_2_drt.odb: same 0f8ade902ada515cebb40b4bb383b8a6
   6_eco.odb: same a293eac9643b2ee4ae63550c6ff28555
   7_final.odb: same 533705cc3296a4c76cb7980560207882
   7_final.v: same 7dc003206577b453ca3cae3ba635b4a0
   7_final.def: same 0f80ac6119a1337fd939cd2c08b84fee
   7_final.gds: 1,680,940 records in each, the same apart from the dates
   7_final.spef: same apart from *DATE
   reports/6_eco.txt differs only in its runtime line (372 s against 343 s)
   views/hiz_tile.lef, hiz_tile_ss.lib, hiz_tile_tt.lib, hiz_tile_ff.lib: same
   == hiz
   1_synth.v: same 7556f656ec036287e6ce0883637a9abf
   2_1_floorplan.odb: same 53b1c51911d582426eb43109ab525e3d
   2_2_macros.odb: same bf5b2f2109767d1109907450ae9d3385
   2_3_pins.odb: same 06a258d2bd167b25a003d96c6d846439
   2_4_scan.odb: same e2c60d8c3c370f0437bf19b943be31f6
   2_5_pdn.odb: same 9d72ccf6d5e93b230adc11bd58133eba
   3_1_gplace.odb: same e3f854bf3dcd49def7b73e035926a2fc
   3_2_place.odb: same c1de508e7ba9b9f57a342d0fdf225547
   4_1_scan_stitch.odb: same 4e37997dbd816997875a594b8ce8bed7
   4_2_cts.odb: same b96cfaac0bf0010c50f79f4a2a6bbaf9
   5_1_grt.odb: same eaf11fa34932b28d75bc6f6a47dd2eeb
   5_2_drt.odb: same 1d6312a7c70c81ee1c8888dc35b814ba
   6_eco.odb: same 667204c68d63f9751559e8ae2fdb67d6
   7_final.odb: same a3d4f5efe3c2572900518728e3f21f35
   7_final.v: same 009a87e97769a4b807aaca6f214c5b2d
   7_final.def: same 4431b1282bc4127fcbda988efc4f4a5f
   7_final.gds: 6,820,584 records in each, the same apart from the dates
   7_final.spef: same apart from *DATE
   reports/6_eco.txt differs only in its runtime line (798 s against 806 s)
   views/hiz.lef, hiz.v, hiz.sdc, hiz_ss.lib, hiz_tt.lib, hiz_ff.lib: same
   views/hiz.spef: same apart from *DATE; views/hiz.gds: the same apart from the dates

Every other report of both levels is the same. The routed figures are therefore the same in both
builds: setup +10.9 ps and hold +1.5 ps at the top, +6.4 ps and +9.3 ps in the tile at sign-off,
486,825 um of wire and 22,153 standard cells at the top, 58,871 um and 12,103 cells in the tile.
The first clone ran the ECO stage of each level a second time during ``make signoff``, because a
commit that changed the stage's script came in after ``make`` had digested its inputs (run record
*Release 1.0*, section How the release run was made). Both second runs gave the same 6_eco.odb
and 7_final.odb as the first runs and as the second clone.

Not checked
-----------

- The thread counts were the Makefile's: 4 for most stages and 8 for detailed routing. Other counts
  were not tried.
- The pass was compared with the command on half-perimeter length only. Timing was judged on the
  whole build (run record *Release 1.0*), not stage against stage.
