Release 1.0: builds of 9e5d6af and 680b2fc
==========================================

Both levels were built twice from clean checkouts with every flow change of the closure work:
outlines fixed at freeze, synthesis sorted after splitnets, the top's chains re-walked by clock
leaf after the tree, hold repair with the HB1 and HB2 delay cells and the setup margin, and the
post-route ECO stage with Vt recovery at both levels. The release run is the second build, of
680b2fc. Its tile gives SIGNOFF PASS under the release bars. Its top gives SIGNOFF FAIL on one
check, the clock slew at TT on one leaf, and every own check of ``make signoff`` passes. Release
1.0 is therefore not signed off. Release 1.0 was signed off later, from a rebuild with the fixes of
this record's open items (run record *Release 1.0*).

First build, 9e5d6af
--------------------

Two clones made at b6169c1 built the tile to detailed route, were brought to 1f40882 and then to
9070e1d, and ran ``make signoff``. Both levels gave SIGNOFF PASS under the release bars (tile
setup +16.3 ps at SS and hold +10.6 ps at FF; top +14.8 ps and +2.0 ps), and the record of
``runs/signoff.csv`` was written from that build in runs of its own, since the command refuses
``--release`` with ``--record``. Flat timing over both levels missed setup at func SS by 12.4 ps,
on the reset from the core reset synchronizer into tile 7:

::

   u_core_reset.u_sync.sync_out$_DFF_P_/QN (SDFHx1_ASAP7_75t_SL)     527.4
   _13243_/Y (INVx1_ASAP7_75t_R)                                     633.7
   _13244_/Y (BUFx2_ASAP7_75t_R)                                     703.9
   ...                                                               (nine repeaters)
   g_tile[7].u_tile/hold2004/Y (BUFx2_ASAP7_75t_R)                  1204.8
   g_tile[7].u_tile/input963/Y (BUFx2_ASAP7_75t_R)                  1254.4
   g_tile[7].u_tile/_12868_/Y (AND2x2_ASAP7_75t_R)                  1307.1
   g_tile[7].u_tile/input_valid$_SDFF_PN0_/D                        1339.8
   data required time                                               1327.4
   slack (VIOLATED)                                                  -12.4

The top's Vt recovery had swapped ``_13243_`` and ``_13244_`` from SLVT to RVT, judging its side
on the tile's view, which times the tile's inputs against another clock tree path than the flat
tree. The ECO stage now keeps every cell that drives a macro's input at its routed flavour
(6c83eec). Rebuilt from the ECO stage on in the first clone, that top gave SIGNOFF PASS and flat
timing +7.3 ps at func SS. Its tree, though, was not repeatable (run record *Repeatable flow*),
and 680b2fc changes the tree stage, so both levels were built again.

How the release run was made
----------------------------

Two new clones of 680b2fc, in folders whose paths differ in length and depth, each with an empty
build folder, ran side by side at the pinned thread counts: ``make signoff`` in the first, with
the locked limits placed beside it as they stand beside the main checkout, and ``make tile top``
in the second. The second clone's top detailed route was held for about 35 minutes while the
first's ran. The Makefile's ``make signoff`` builds both levels, runs the sign-off command with
``--release`` on each, the own checks and the hand-off, and lists each step that fails.

Sign-off
--------

::

   SIGNOFF PASS hiz_tile: 29 passed; not applicable: frozen, macros, antenna, levels, faults
   SIGNOFF FAIL hiz (not signed off): 29 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, faults
   FAIL  clocks       14 of 16 items passed, 679 s
           fail slew/func/TT: 71.186 ps (at most 60), u_lookup.decision_block[35]$_DFF_P_/CLK; 18 of 3937 pins over
           fail slew/shift/TT: 71.186 ps (at most 60), u_lookup.decision_block[35]$_DFF_P_/CLK; 18 of 3937 pins over

==============================  ==========================  ==========================
Figure                          hiz_tile                    hiz
==============================  ==========================  ==========================
Setup at SS, func               +16.3 ps                    +8.8 ps
Setup at SS, shift              +5,688 ps                   +683 ps
Hold at FF (func and shift)     +10.6 ps                    +3.5 ps
Port registers' skew at SS      8.6 ps (at most 47.2)       16.7 ps (at most 47.2)
Clock pin slew at TT            passes                      71.2 ps at 18 pins (at
                                                            most 60)
Power at TT, workload           4.39 mW                     166.51 mW
Static IR drop                  0.27% (VDD), 0.25% (VSS)    1.39% (VDD), 1.54% (VSS)
Die area                        2,704.6 um2 (goal 2,705)    91,455 um2 (goal 91,456)
Cell area                       1,638.4 um2                 3,551.7 um2
Wire length                     58,328 um                   488,513 um
Router violations               0                           0
==============================  ==========================  ==========================

The tile is the same at every stage as in the first build, so its figures are too. The tile's
views in ``views/`` equal the rebuilt ones (``rebuilt``, 4 of 4), and the record check finds every
main figure within 2% of ``runs/signoff.csv`` at both levels (18 and 19 items). The release bars
hold at both levels: coverage, mutants and the control bar pass.

The 18 pins are the flops of one leaf of the gated clock ``u_lookup.decision_clk``. The tree
builder put their buffer, ``clkbuf_4_5__f_u_lookup.decision_clk`` (BUFx12), at (52.9, 88.8) um,
and the flops stand at x = 10 to 13 um, so that the leaf's wire runs 41 um with 13.9 fF. The same
leaf is the worst, and inside the limit, in the first build (55.9 ps) and in the second clone of
680b2fc (55.7 ps, with 13.1 fF of wire, in a sign-off run of the clock check alone). That clone's
top differs from the release run's in two mirrored flops, and its route of this leaf differs. The
leaf thus stands near the limit in every build, and the release run's route took it over. The ECO
stage leaves clock cells as they are, so the slew was the same on the routed database before
recovery.

A fix was tried as a step of the ECO stage (07d7299). It read every register clock pin's slew at
TT in a session of its own, moved the buffer of each leaf over 55 ps to the middle of its sinks,
routed both of its nets again, and failed the stage if any clock pin was left over 60 ps. On a copy
of the release run's routed database it picked this one leaf and moved its buffer, but its
detailed route did not finish (section Not checked). With it, ``make signoff`` would spend hours
more on the top and might not end, so the step was taken out again (a91bc4c), and the flow is the
release run's.

Notes from the runs that bear on the figures:

- Paths that touch the SRAMs are timed on their typical-only views, so those figures are estimates.
- The DRC deck ran on 190 of the top's 946 windows, which the command draws. 108,584 markers lie
  in 17 rules that stock blocks break too and are not judged, and 12,184 markers in 14 such rules
  in the tile.
- The power of the SRAMs is what their Liberty views state plus the locked limits' 8 mW and 2 mW,
  so each SRAM counts twice (run record *hiz: power by part*).
- asap7 has no LVS deck, so the command traced the GDS's metal and vias to the cells' pins and
  extracted no device.
- The tile's control mutant 109, ``rst_n`` stuck at 1 in the reset of ``offset_valid``, survives
  the top's bench, as the bar allows. A block left in the tile's input register by a reset of one
  edge would raise ``out_valid`` later, but the top reads a tile's output only for the block at
  its result stage, and no block enters the tiles after a core reset until the walk is done, so
  nothing at the top's ports shows it. The tile's own bench catches it in its ``reset_pulses``
  run, which a release does not count.

Own checks
----------

================================  ===========================================================
Check                             Result
================================  ===========================================================
``make tile-scan-shift``          PASS, 4 chains of 357 and 358 flops; the broken copy is
                                  rejected
``make top-scan-shift``           PASS, 40 chains through the tile copies; the copy with
                                  chains 21 and 33 broken is rejected
``make check-four-state``         PASS, 500 core and 92 APB cycles, 12 results, 33 fills
``make check-vt``                 SLVT 0.1%, RVT 88.5% in the tile; SLVT 3.5%, RVT 70.2% at
                                  the top; the mix is met at both levels
``make check-clocks``             PASS at SS, TT and FF: insertion 506.0 ps, skew over both
                                  levels 82.8 ps at SS, 55.5 ps at TT and 46.3 ps at FF, port
                                  registers within 15.6 ps of their mean
``make check-flat-timing``        PASS: func SS setup +8.7 ps, func FF hold +4.4 ps, shift SS
                                  setup +683.2 ps, shift FF hold +8.7 ps
``make handoff``                  written, 30 files, MANIFEST at commit 680b2fc with a clean
                                  working tree, and read back at SS and FF
================================  ===========================================================

Flat timing's worst setup path at func SS now runs from ``scan_in[30]`` to a scan input in tile 7.
The reset into tile 7 that missed in the first build keeps its routed flavours.

Hand-off read-back
------------------

``make handoff-read`` read the top's LEF and its views at SS and FF in a fresh OpenROAD session
with the kit's LEFs, placed the abstract and timed the pins:

::

   setup on 114 of 114 bits, margin -232.3 to -129.5 ps (worst u_hiz/blk_plane[94])
   hold on 114 of 114 bits, margin 191.0 to 293.5 ps (worst u_hiz/blk_plane[2])
   handoff_read: PASS (SS, build/handoff/hiz/hiz_ss.lib)
   clock to output, clk_core to res_code, 4 fF on each pin:
     64 of 64 bits timed, latest 407.1 ps (res_code[39]), earliest 368.5 ps (res_code[52])
   setup on 114 of 114 bits, margin -198.4 to -152.4 ps (worst u_hiz/blk_plane[94])
   hold on 114 of 114 bits, margin 184.4 to 229.7 ps (worst u_hiz/blk_plane[87])
   handoff_read: PASS (FF, build/handoff/hiz/hiz_ff.lib)

A setup margin below zero lets the data arrive that long after the edge at the pin, because the
block's registers are clocked later than its pin (integration notes, section Port timing).

Not checked
-----------

- The clock leaf's fix is open, so release 1.0 is open. On a copy of the release run's routed
  database, with the tried ECO step and at 8 threads beside other runs, its detailed route
  of the moved buffer's nets worked over the whole top: its first pass took 36 minutes and left
  2,717 violations, the second 46 minutes and left 732, and the third stopped with DRT-1231 (no
  access point at ``u_result.g_entry[11].data[16]$_DFF_P_/SI``, a pin of a net that the step had
  not touched). The stage then destroys that net's wires and routes again from the first pass, and
  that second attempt, begun 112 minutes after the stage, was stopped unfinished 11 minutes later,
  as was the same stage in the release run's clone brought to 07d7299. So the step's slew, timing
  and violations after routing are not known. Moving the leaf's buffer in the tree stage, before
  any routing, would avoid the reroute, at the cost of a new build of the top from that stage.
- The TT views were written but not read back.
- ``runs/signoff.csv`` was not written again from this run; its figures are the first build's.
