Release 1.0
===========

Both levels were rebuilt from clean checkouts with every flow change of the closure work in one
build: outlines fixed at freeze, synthesis sorted after splitnets, the top's chains re-walked by
clock leaf after the tree, hold repair with the HB1 and HB2 delay cells and the setup margin, and
the post-route ECO stage with Vt recovery at both levels. The first clone's build gives SIGNOFF
PASS at both levels under the release bars, and every own check of ``make signoff`` passes but
flat timing, which misses setup at SS in function by 12.4 ps.

How the run was made
--------------------

Two clones of the repository, in folders whose paths differ in length, were made at b6169c1 and
each built the tile to detailed route. Both were brought to 1f40882, which adds the ECO stage and
the top's hold margin, and ran ``make signoff`` with ``--release --record``. The stamps kept every
tile stage up to detailed route, so the tile was rebuilt from the ECO stage on, and the top from
synthesis. The first clone's tile views were committed (9070e1d), and both clones were brought to
that commit while their tops were being built.

Both levels were built to GDS, but the sign-off command refused the two flags together:

::

   signoff run signoff/hiz_tile.toml --release --record
   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

In the first clone we then wrote the record in runs of their own, on the checks that give the
recorded figures (bench, size, placement, routing, power, slack, exceptions, constrained), one
for each level. The top's power came out 131.15 mW, because the tile's own run was not yet in its
folder and the tiles counted as zero (run record *hiz: power by part*). After a release run of the
tile, the top's power was recorded again at 166.26 mW. The figures were committed (9e5d6af), the
clone was brought to that commit, the locked limits were placed beside it as they stand beside
the main checkout, and ``make signoff`` ran with the Makefile's default ``--release``. Its stamps
found every stage up to date, so it ran the two sign-offs, the own checks and the hand-off.

Sign-off
--------

::

   SIGNOFF PASS hiz_tile: 29 passed; not applicable: frozen, macros, antenna, levels, faults
   SIGNOFF PASS hiz: 30 passed; not applicable: frozen, antenna, rebuilt, faults

==============================  ==========================  ==========================
Figure                          hiz_tile                    hiz
==============================  ==========================  ==========================
Setup at SS, func               +16.3 ps                    +14.8 ps
Setup at SS, shift              +5,688 ps                   +680 ps
Hold at FF (func and shift)     +10.6 ps                    +2.0 ps
Clock arrival at SS             187.4 ps                    443.6 ps (clk_core)
Clock skew                      16.5 ps                     34.1 ps
Port registers' spread          8.6 ps                      17.3 ps
Power at TT, workload           4.39 mW                     166.26 mW
Static IR drop                  0.27%                       1.54% (VSS), 1.39% (VDD)
Die area                        2,704.6 um2 (goal 2,705)    91,455 um2 (goal 91,456)
Cell area                       1,638.4 um2                 3,550.9 um2
Wire length                     58,328 um                   488,331 um
Router violations               0                           0
==============================  ==========================  ==========================

The tile's views in ``views/`` equal the rebuilt ones (``rebuilt``, 4 of 4), and the record check
finds every main figure within 2% of ``runs/signoff.csv`` at both levels (18 and 19 items). The
release bars hold at both levels: coverage, mutants and the control bar pass.

Notes from the runs that bear on the figures:

- Paths that touch the SRAMs are timed on their typical-only views, so those figures are estimates.
- The DRC deck ran on 190 of the top's 946 windows, which the command draws. 108,561 markers lie
  in 17 rules that stock blocks break too and are not judged, and 12,184 markers in 14 such rules
  in the tile.
- The power of the SRAMs is what their Liberty views state plus the locked limits' 8 mW and 2 mW,
  so each SRAM counts twice (run record *hiz: power by part*).
- asap7 has no LVS deck, so the command traced the GDS's metal and vias to the cells' pins and
  extracted no device.
- The tile's control mutant 109, ``rst_n`` stuck at 1 in the reset of ``offset_valid``, survives,
  as the bar allows. By reasoning it can't be told apart at the ports: ``offset_valid`` then copies
  ``input_valid``, which the reset clears, so it is low from the second edge of any reset on, and a
  reset lasts at least two edges. No test was written for it.

Own checks
----------

================================  ===========================================================
Check                             Result
================================  ===========================================================
``make tile-scan-shift``          PASS, 4 chains of 357 and 358 flops; the broken copy is
                                  rejected
``make top-scan-shift``           PASS, 40 chains through the tile copies; the broken copy is
                                  rejected
``make check-four-state``         PASS, 500 core and 92 APB cycles, 12 results, 33 fills
``make check-vt``                 SLVT 0.1%, RVT 88.5% in the tile; SLVT 1.9%, RVT 85.4% at
                                  the top; the mix is met at both levels
``make check-clocks``             PASS at SS, TT and FF: insertion 505.7 ps, skew over both
                                  levels 83.4 ps at SS, port registers within 15.0 ps
``make check-flat-timing``        FAIL at func SS: setup -12.4 ps; PASS at func FF (hold
                                  +4.8 ps), shift SS and shift FF
``make handoff``                  written, and read back at SS and FF by ``make handoff-read``
================================  ===========================================================

Flat timing reads both levels' netlists with sign-off's parasitics. Its worst path at func SS
runs from the core reset synchronizer into tile 7:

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

The top's ECO report lists ``_13243_`` and ``_13244_`` as swapped from SLVT to RVT and
``wire17655`` on the same path from SLVT to LVT, and the tile's lists ``input963`` from LVT to RVT.
The top's own sign-off times this path on the tile's view and finds +14.8 ps or more, because the
view times the tile's inputs against a clock tree path that differs from the flat tree (section
Clock of the integration notes). The recovery judged the swaps on that view, so it could not see
the miss. The first make signoff stopped checking flat timing at this miss. The other three
corners and modes were then run on their own, and pass.

The fix in the ECO stage (6c83eec) keeps the cells that drive a macro's inputs, like those of the
data ports, at their routed flavour. It changes no stage before the ECO, so both levels are
rebuilt from that stage on.

Hand-off read-back
------------------

``make handoff-read`` read the top's LEF and its views at SS and FF in a fresh OpenROAD session
with the kit's LEFs, placed the abstract and timed the pins:

::

   setup on 114 of 114 bits, margin -231.1 to -124.4 ps (worst u_hiz/blk_plane[94])
   hold on 114 of 114 bits, margin 184.6 to 292.5 ps (worst u_hiz/blk_plane[2])
   handoff_read: PASS (SS, build/handoff/hiz/hiz_ss.lib)
   setup on 114 of 114 bits, margin -196.0 to -149.0 ps (worst u_hiz/blk_plane[94])
   hold on 114 of 114 bits, margin 180.7 to 227.0 ps (worst u_hiz/blk_plane[87])
   handoff_read: PASS (FF, build/handoff/hiz/hiz_ff.lib)

Not checked
-----------

- The rebuild with the ECO fix had not finished when this record was written.
- The TT views were written but not read back.
