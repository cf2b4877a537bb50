Release 1.0
===========

Both levels were built again from clean checkouts with four flow changes since the release run of
680b2fc: a mirroring pass of our own, the top's clock leaf buffers moved to their sinks, late hold
buffers taken out at global route, and a setup fix ahead of the ECO stage's recovery. The release
run is ``make signoff`` in a clean checkout, of 145944d. Both levels give SIGNOFF PASS under the
release bars, every own check of ``make signoff`` passes, and a second clean checkout built the same
databases at every stage of both levels. Release 1.0 is signed off at 145944d.

Flow changes since 680b2fc
--------------------------

The release run of 680b2fc (run record *Release 1.0: builds of 9e5d6af and 680b2fc*) missed the
clock slew at TT at the top, and its top did not repeat between two clean builds. Four changes
followed, each judged at the tree stage or global route of a trial top before this run.

- Mirroring (b38afb0). flow/scripts/mirror.tcl replaces ``optimize_mirroring`` at all four of its
  calls, at both levels (run record *Repeatable flow*, section Mirroring pass of our own).
- Clock leaves at their sinks (b38afb0). After the tree is built, the top's tree stage moves each
  leaf buffer that stands more than 20 um from the middle of its sinks' bounding box to that
  middle. In the first trial top, 34 leaf buffers stood more than 15 um, and up to 54 um, from the
  centroid of their sinks, 33 of them in the gated trees; in the release run of 680b2fc the worst
  leaf (18 flops, 71.2 ps) had stood 42 um away. That trial moved buffers to the centroid, which left one leaf with a far flop at 65.8 ps in the
  global route estimate at TT. The bounding box serves that case, and the trial's worst clock pin
  then read 56.4 ps.
- Late hold buffers (f5903a3). In that trial, global route missed setup by 21.4 ps at bank 7's
  write data. The tree stage's hold repair had put a delay cell (HB2xp67) after the driver of a
  repeater chain that takes one bit to three banks. Routed, it drove 6.4 fF at 150 ps of slew and
  cost 127 ps, while the near banks kept 55 ps of hold at FF. Global route now takes out each hold
  buffer whose output misses the setup margin in function before its setup repair, and the hold
  repair after it puts back what is needed.
- Setup fix in the ECO stage (f5903a3, 182cced). Where the routed block misses setup in function,
  the stage first swaps the cells of the failing paths to faster flavours, registers included,
  and keeps a swap only where it gains, hold holds its figure and, for a register, the worst setup
  does not fall. The recovery then holds the new figures. It does not move a wire. On the routed
  tile, with the trigger raised to 20 ps as a trial, it swapped 57 cells and took setup from 14.5
  to 18.7 ps.

A step that swapped a leaf buffer to SLVT where its sinks see over 55 ps at TT was tried on the
680b2fc top and left out: the worst leaf went from 71.2 only to 69.8 ps, since its wire, not its
driver, sets the slew.

How the release run was made
----------------------------

Two clones of the main repository were made at b38afb0 in two folders, each with an empty build
folder and the locked limits beside it, and built the tile side by side at the pinned thread
counts (``make tile``). The tile's views were then committed (f5903a3, with the late hold buffers
and the first setup fix), and both clones were brought to that commit: the first ran ``make
signoff``, the second ``make top``. While their tops were at the tree stage, both were brought to
182cced, which changes only the ECO stage, before either reached it. A sign-off run of the second
clone's finished top, made while the first clone signed off its tile, reported that nothing
failed under the two pending rows of the top's clock slew, so both clones were brought to
145944d, which empties ``signoff/pending`` and changes no build input, before the first clone
reached the top's sign-off. That early run found no tile run in its own folder, so it also failed
``levels`` and counted the tiles' power as zero; the release run has neither fault.

``make`` digests every stage's inputs before it builds the first of them, so the commits that
came in during the run made it redo stages whose script had already been read in its new form:
the tile's ECO stage, at the tile's sign-off step, and the top's ECO stage, at the top's. Both gave
the databases that they had given before (run record *Repeatable flow*). Every file that a stage reads
is the same at 145944d as in the run, so the run is a build of 145944d.

Sign-off
--------

::

   SIGNOFF PASS hiz_tile: 29 passed; not applicable: frozen, macros, antenna, levels, faults
   SIGNOFF PASS hiz: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS  clocks       16 of 16 items passed, 437 s
           slew/func/TT pass 40.11 ps (at most 60), u_result.g_carry[5].addr[0]$_DFF_P_/CLK; 0 of 3937 pins over

==============================  ==========================  ==========================
Figure                          hiz_tile                    hiz
==============================  ==========================  ==========================
Setup at SS, func               +6.4 ps                     +10.9 ps
Setup at SS, shift              +5,688 ps                   +671 ps
Hold at FF (func and shift)     +9.3 ps                     +1.5 ps
Port registers' skew at SS      9.3 ps (at most 47.2)       22.1 ps (at most 47.2)
Clock pin slew at TT            17.9 ps (at most 60)        40.1 ps (at most 60)
Power at TT, workload           4.39 mW                     166.53 mW
Static IR drop                  0.27% (VDD), 0.25% (VSS)    1.39% (VDD), 1.53% (VSS)
Die area                        2,704.6 um2 (goal 2,705)    91,455 um2 (goal 91,456)
Cell area                       1,639.8 um2                 3,552 um2
Wire length                     58,871 um                   486,825 um
Router violations               0                           0
==============================  ==========================  ==========================

The tile's views in ``views/`` equal the rebuilt ones (``rebuilt``, 4 of 4), and the record
check finds every main figure within its tolerance of ``runs/signoff.csv`` at both levels (18 and
19 items). The release bars hold at both levels: coverage, mutants and the control bar pass. The
clock leaf that failed in the release run of 680b2fc is gone. The worst clock pin is now on a
leaf of ``u_result.g_carry[5].stage_clk`` whose buffer stayed 16 um from the middle of its sinks,
below the 20 um at which the tree stage moves it.

At the top, detailed routing left setup at -12.65 ps in the ECO stage's own timing, on two
endpoints. The ECO stage's setup fix swapped 16 cells to faster flavours and took it to +9.91 ps,
and its recovery then swapped 3,659 cells toward RVT while holding that figure (run record *Vt and
power recovery at both levels*). Sign-off reads +10.9 ps. Hold at FF is the thinnest figure at the
top: +2.5 ps in the ECO stage's timing and +1.5 ps at sign-off.

Notes from the runs that bear on the figures:

- Paths that touch the SRAMs are timed on their typical-only views, so those figures are estimates.
- The DRC deck ran on 190 of the top's 946 windows, which the command draws. 109,029 markers lie
  in 17 rules that stock blocks break too and are not judged, and 12,159 markers in 14 such rules
  in the tile.
- The power of the SRAMs is what their Liberty views state plus the locked limits' 8 mW and 2 mW,
  so each SRAM counts twice (run record *hiz: power by part*).
- asap7 has no LVS deck, so the command traced the GDS's metal and vias to the cells' pins and
  extracted no device.
- The tile's control mutant 109, ``rst_n`` stuck at 1 in the reset of ``offset_valid``, survives
  the top's bench, as the bar allows (19 of 20 caught, at least 70% needed). A block left in the
  tile's input register by a reset of one edge would raise ``out_valid`` later, but the top reads a tile's output only for the block at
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
``make check-vt``                 SLVT 0.0%, RVT 90.5% in the tile; SLVT 3.3%, RVT 70.2% at
                                  the top; the mix is met at both levels
``make check-clocks``             PASS at SS, TT and FF: insertion 506.8 ps, skew over both
                                  levels 84.6 ps at SS, 66.4 ps at TT and 59.9 ps at FF, port
                                  registers within 20.1 ps (SS) and 22.3 ps (FF) of their mean
``make check-flat-timing``        PASS: func SS setup +8.1 ps, func FF hold +1.3 ps, shift SS
                                  setup +670.6 ps, shift FF hold +10.2 ps
``make handoff``                  written, 30 files, MANIFEST at commit 145944d with a clean
                                  working tree, and read back at SS and FF
================================  ===========================================================

Flat timing's worst setup path at func SS runs from ``fill_data[169]`` into the fill buffer, and its
worst hold path at func FF from ``scan_in[38]`` to a scan input of the APB block.

Hand-off read-back
------------------

``make handoff-read`` read the top's LEF and its views at SS and FF in a fresh OpenROAD session
with the kit's LEFs, placed the abstract and timed the pins:

::

   clock to output, clk_core to res_code, 4 fF on each pin:
     64 of 64 bits timed, latest 691.0 ps (res_code[35]), earliest 609.1 ps (res_code[62])
   setup on 114 of 114 bits, margin -234.2 to -126.4 ps (worst u_hiz/blk_plane[80])
   hold on 114 of 114 bits, margin 187.5 to 296.1 ps (worst u_hiz/blk_plane[1])
   handoff_read: PASS (SS, build/handoff/hiz/hiz_ss.lib)
   clock to output, clk_core to res_code, 4 fF on each pin:
     64 of 64 bits timed, latest 403.8 ps (res_code[40]), earliest 368.9 ps (res_code[62])
   setup on 114 of 114 bits, margin -196.2 to -155.1 ps (worst u_hiz/blk_plane[80])
   hold on 114 of 114 bits, margin 188.4 to 225.6 ps (worst u_hiz/blk_plane[42])
   handoff_read: PASS (FF, build/handoff/hiz/hiz_ff.lib)

A setup margin below zero lets the data arrive that long after the edge at the pin, because the
block's registers are clocked later than its pin (integration notes, section Port timing).

Not checked
-----------

- Hold at FF at the top is +1.5 ps at sign-off, the thinnest margin of the release. Flat timing
  over both levels gives +1.3 ps at func FF.
- The setup fix ran only at the top, where it was needed, and its swaps were judged on the ECO
  stage's own timing. It does not size cells or add buffers, so a routed block that misses setup
  on a path already at SLVT stays below zero and sign-off fails it.
- The flow changes were tried on one top before the run (section Flow changes since 680b2fc),
  not on several, and the leaf moves were not tried in the tile, whose worst clock pin is 17.9 ps.
- The TT views were written but not read back.
