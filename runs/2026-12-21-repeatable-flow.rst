Repeatable flow
===============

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

Both levels in the release build
--------------------------------

The release run (run record *Release 1.0*) built both levels from two clean clones again, in
folders whose paths differ in length, with the post-route ECO stage in the flow. Both clones were
made at b6169c1 and built the tile to detailed route. They were then brought to 1f40882, which
adds the ECO stage and the top's hold margin and changes no input of an earlier stage, so that
``make signoff`` rebuilt from the ECO stage on, and to 9070e1d, which changes only the committed
views, while the top was being built. The two clones ran side by side, except that the second
was held while the first finished the top's detailed route.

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

The fix is to walk the SRAM groups in the order of the instances' names. It changes the top's
tree stage, so it needs a new build of the top from that stage in two clones and a new sign-off,
which this release does not include. The release's top is the first clone's.

Spread of the top between the two builds
----------------------------------------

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

Not checked
-----------

- The fix of the SRAM group order was not built, so the top's repeatability after it is unproven.
- The second clone's top was not taken through a whole sign-off run, its own checks or a hand-off.
- The thread counts were the Makefile's: 4 for most stages and 8 for detailed routing. Other counts
  were not tried.

