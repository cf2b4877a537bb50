Runs
====

Every run has 5% derates and 28 ps setup and 8 ps hold uncertainty.

- Placed runs are timed at SS with ideal clocks and placement parasitics, and their overflow is
  global placement's final density overflow.
- Routed runs give sign-off's figures, with the clock tree and extracted parasitics: setup at SS
  and hold at FF. Their overflow is global routing's, and DRC is the router's violations.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - `2026-12-20-hiz_tile-first-placement`_
     - hiz_tile
     - 3_2_place
     - 0 (worst +21.8)
     - 0
     - +13.3
     - not kept
     - n/a
     - 1626 (59%)
   * - `2026-12-20-hiz_tile-scan-enable-tree`_
     - hiz_tile
     - 3_2_place
     - 0 (worst +29.7)
     - 0
     - +12.9
     - 0.099
     - n/a
     - 1539 (62%)
   * - `2026-12-20-hiz_tile-first-route`_
     - hiz_tile
     - 7_final, sign-off
     - -6.5
     - -25.1
     - +7.0
     - 0
     - 0
     - 1633 (67%)
   * - `2026-12-20-hiz-first-placement`_
     - hiz
     - 3_2_place
     - -25.0
     - -910
     - +12.7
     - 0.0997
     - n/a
     - 2970 (54%)
   * - `2026-12-20-hiz_tile-scan-enable-setup`_
     - hiz_tile
     - 7_final, sign-off
     - 0 (worst +11.0)
     - 0
     - +5.6
     - 0
     - 0
     - 1634 (67%)
   * - `2026-12-20-hiz_tile-hold-margin`_
     - hiz_tile
     - 7_final, sign-off
     - 0 (worst +13.2)
     - 0
     - +9.8
     - 0
     - 0
     - 1638 (67%)
   * - `2026-12-20-hiz-first-route`_
     - hiz
     - 7_final, sign-off
     - -113.9
     - -50240
     - -1.1
     - 0
     - 0
     - 48756 (55%)
   * - `2026-12-21-hiz-second-route`_
     - hiz
     - 5_2_drt, trunk at double width, stopped in its twelfth iteration (global route figures)
     - -49.6
     - not kept
     - +11.6
     - 0
     - 116
     - 48832 (55%)
   * - `2026-12-21-hiz-second-route`_
     - hiz
     - 7_final, sign-off, trunk at normal width
     - -21.7
     - -21.7
     - +2.5
     - 0
     - 0
     - 48810 (55%)
   * - `2026-12-21-hiz-third-route`_
     - hiz
     - 7_final, sign-off, SIGNOFF PASS
     - 0 (worst +12.9)
     - 0
     - +6.4
     - 0
     - 0
     - 48877 (55%)
   * - `2026-12-21-hiz-third-route`_
     - hiz_tile
     - 7_final, sign-off, SIGNOFF PASS, clean checkout (``make signoff``)
     - 0 (worst +11.8)
     - 0
     - +9.0
     - 0
     - 0
     - 1638 (67%)
   * - `2026-12-21-hiz-third-route`_
     - hiz
     - 7_final, sign-off, SIGNOFF PASS, clean checkout (``make signoff``)
     - 0 (worst +17.9)
     - 0
     - +8.4
     - 0
     - 0
     - 48886 (55%)
   * - `2026-12-20-hiz-power-grid`_
     - hiz
     - drop check on the first route's cells, six grids
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `2026-12-21-hiz-hold-buffers`_
     - hiz
     - 5_1_grt, scan order by leaf only (trial)
     - -0.18
     - not kept
     - not kept
     - not kept
     - n/a
     - not kept
   * - `2026-12-21-hiz-hold-buffers`_
     - hiz
     - 5_1_grt, HB1 to HB4 delay cells (trial)
     - -20.54
     - not kept
     - not kept
     - not kept
     - n/a
     - not kept
   * - `2026-12-21-hiz-hold-buffers`_
     - hiz
     - 5_1_grt, scan order by leaf, HB1 and HB2 (trial)
     - 0 (worst +0.14)
     - 0
     - +9.98
     - not kept
     - n/a
     - not kept
   * - `2026-12-21-vt-recovery`_
     - hiz_tile
     - 6_eco, Vt recovery (ECO report, flow constraints), 680b2fc
     - 0 (worst +14.50)
     - 0
     - +10.64
     - 0
     - 0
     - 1638 (67%)
   * - `2026-12-21-vt-recovery`_
     - hiz
     - 6_eco, Vt recovery (ECO report, flow constraints), 680b2fc
     - 0 (worst +14.18)
     - 0
     - +5.75
     - 0
     - 0
     - 48639 (55%)
   * - `2026-12-21-vt-recovery`_
     - hiz_tile
     - 6_eco, Vt recovery (ECO report, flow constraints), release run of 145944d
     - 0 (worst +6.65)
     - 0
     - +9.33
     - 0
     - 0
     - 1640 (67%)
   * - `2026-12-21-vt-recovery`_
     - hiz
     - 6_eco, setup fix (-12.65 routed) and Vt recovery (ECO report, flow constraints), release run of 145944d
     - 0 (worst +9.91)
     - 0
     - +2.53
     - 0
     - 0
     - 48640 (55%)
   * - `2026-12-21-hiz-hold-buffers`_
     - hiz
     - hold buffers by class, release run of 145944d: 2,121 after the tree, 2,456 in the final database
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `2026-12-21-release-1.0`_
     - hiz_tile
     - 7_final, sign-off, SIGNOFF PASS, release bars, first build (9e5d6af)
     - 0 (worst +16.3)
     - 0
     - +10.6
     - 0
     - 0
     - 1638 (67%)
   * - `2026-12-21-release-1.0`_
     - hiz
     - 7_final, sign-off, SIGNOFF PASS, release bars, first build (9e5d6af); flat timing -12.4
     - 0 (worst +14.8)
     - 0
     - +2.0
     - 0
     - 0
     - 48639 (55%)
   * - `2026-12-21-release-1.0`_
     - hiz_tile
     - 7_final, sign-off, SIGNOFF PASS, release bars, release run (680b2fc)
     - 0 (worst +16.3)
     - 0
     - +10.6
     - 0
     - 0
     - 1638 (67%)
   * - `2026-12-21-release-1.0`_
     - hiz
     - 7_final, sign-off, SIGNOFF FAIL (clock slew at TT), release run (680b2fc)
     - 0 (worst +8.8)
     - 0
     - +3.5
     - 0
     - 0
     - 48640 (55%)
   * - `2026-12-21-repeatable-flow`_
     - hiz_tile
     - 7_final, second clean checkout, byte-identical to the release
     - 0 (worst +16.3)
     - 0
     - +10.6
     - 0
     - 0
     - 1638 (67%)
   * - `2026-12-21-repeatable-flow`_
     - hiz
     - 7_final, second clean checkout of 9e5d6af, sign-off slack and routing only
     - 0 (worst +7.9)
     - 0
     - +2.5
     - 0
     - 0
     - 48639 (55%)
   * - `2026-12-21-repeatable-flow`_
     - hiz
     - 7_final, second clean checkout of 680b2fc, sign-off slack and routing only
     - 0 (worst +17.1)
     - 0
     - +6.4
     - 0
     - 0
     - 48639 (55%)
   * - `2026-12-21-hiz-power-by-part`_
     - hiz
     - power check of the release runs of 680b2fc and 145944d, by part
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `2026-12-22-release-1.0`_
     - hiz
     - 5_1_grt, trial of the flow changes on the old tile views: leaf buffers to their sinks' centroid
     - -25.6 (func)
     - not kept
     - +10.5
     - not kept
     - n/a
     - not kept
   * - `2026-12-22-release-1.0`_
     - hiz
     - 5_1_grt, trial: leaf buffers to their sinks' bounding box
     - -21.4 (func)
     - not kept
     - +11.4
     - not kept
     - n/a
     - not kept
   * - `2026-12-22-release-1.0`_
     - hiz
     - 5_1_grt, trial: late hold buffers taken out before setup repair
     - -15.7 (func)
     - not kept
     - +10.0
     - not kept
     - n/a
     - not kept
   * - `2026-12-22-release-1.0`_
     - hiz_tile
     - 7_final, sign-off, SIGNOFF PASS, release bars, release run (145944d)
     - 0 (worst +6.4)
     - 0
     - +9.3
     - 0
     - 0
     - 1640 (67%)
   * - `2026-12-22-release-1.0`_
     - hiz
     - 7_final, sign-off, SIGNOFF PASS, release bars, release run (145944d)
     - 0 (worst +10.9)
     - 0
     - +1.5
     - 0
     - 0
     - 48640 (55%)
   * - `2026-12-21-repeatable-flow`_
     - both
     - 7_final, second clean checkout of the release run, the same databases at every stage
     - as the release run
     - 0
     - as the release run
     - 0
     - 0
     - as the release run
   * - `2026-12-22-release-1.0-new-machine`_
     - hiz_tile
     - 7_final, sign-off, SIGNOFF PASS, release bars, rebuilt on a new machine (9137b65)
     - 0 (worst +6.4)
     - 0
     - +9.3
     - 0
     - 0
     - 1640 (67%)
   * - `2026-12-22-release-1.0-new-machine`_
     - hiz
     - 7_final, sign-off, SIGNOFF PASS, release bars, rebuilt on a new machine (9137b65)
     - 0 (worst +10.9)
     - 0
     - +1.5
     - 0
     - 0
     - 48640 (55%)
   * - `2026-12-22-eco-larger-drive-trial`_
     - hiz_tile
     - 6_eco, trial: setup fix by larger drive alone, aimed at +15 ps; the reroute failed
     - 0 (worst +7.46 before the reroute)
     - 0
     - +7.7
     - n/a
     - 569
     - not kept
   * - `2026-12-22-eco-larger-drive-trial`_
     - hiz
     - 6_eco, trial: setup fix by larger drive alone; stopped in the reroute's first pass
     - 0 (worst +9.91 before the reroute)
     - 0
     - +2.5
     - n/a
     - 716 at 40% of the first pass
     - not kept
   * - `2026-12-22-release-1.0-rebuilt-again`_
     - hiz_tile
     - 7_final, sign-off, SIGNOFF PASS, release bars, rebuilt on another new machine (ad890f9, restarted at 7a48381)
     - 0 (worst +6.4)
     - 0
     - +9.3
     - 0
     - 0
     - 1640 (67%)
   * - `2026-12-22-release-1.0-rebuilt-again`_
     - hiz
     - 7_final, sign-off, SIGNOFF PASS, release bars, rebuilt on another new machine (ad890f9, restarted at 7a48381)
     - 0 (worst +10.9)
     - 0
     - +1.5
     - 0
     - 0
     - 48640 (55%)
   * - `2026-12-22-eco-full-reroute`_
     - hiz_tile
     - 7_final, sign-off passed but for ``record``; trial: sizing forced, changed cells' nets alone routed again, stage failed
     - 0 (worst +5.9)
     - 0
     - +8.0
     - n/a
     - 114 (the router's count)
     - 1632 (66%)
   * - `2026-12-22-eco-full-reroute`_
     - hiz
     - 6_eco, trial: sizing forced, changed cells' nets alone routed again; stopped in the second try
     - n/a
     - n/a
     - n/a
     - n/a
     - 656 after two passes
     - not kept
   * - `2026-12-22-eco-full-reroute`_
     - hiz_tile
     - 7_final, sign-off, SIGNOFF PASS; trial: sizing forced, every signal net routed again (54ce443)
     - 0 (worst +7.1)
     - 0
     - +9.0
     - n/a
     - 0
     - 1632 (66%)
   * - `2026-12-22-eco-full-reroute`_
     - hiz
     - 7_final, sign-off, SIGNOFF PASS; trial: sizing forced, every signal net routed again (54ce443), ECO stage failed on its setup floor and undid the recovery
     - 0 (worst +12.2)
     - 0
     - +1.3
     - n/a
     - 0
     - 48617 (55%)
   * - `2026-12-23-eco-changed-nets`_
     - hiz_tile
     - 6_eco, trial: sizing forced, changed cells' nets alone routed again; setup 0.25 ps below the floor, so the stage ran again without sizing and passed
     - 0 (ECO report: +6.40 routed, +6.65 after the second run)
     - 0
     - +9.3 (ECO report, after the second run)
     - n/a
     - 0 (the router's count)
     - 1632 (66%)
   * - `2026-12-23-eco-changed-nets`_
     - hiz
     - 6_eco, trial: sizing forced, changed cells' nets alone routed again; the router stopped in its third pass (DRT-1231)
     - n/a
     - n/a
     - n/a
     - n/a
     - 69 when it stopped
     - not kept
   * - `2026-12-23-eco-changed-nets`_
     - hiz
     - 6_eco, trial: sizing forced, with the retry after DRT-1231; 69 violations left on scan enable leaf nets, so the stage ran again without sizing and passed
     - 0 (ECO report: +8.92 routed, +9.91 after the second run)
     - 0
     - +2.5 (ECO report, after the second run)
     - n/a
     - 69 (the router's count)
     - not kept
   * - `2026-12-23-eco-changed-nets`_
     - hiz
     - 6_eco, trial: sizing forced, scan enable tree kept; routed clean, setup and hold below the floors, so the stage ran again without sizing and passed
     - 0 (ECO report: +9.44 routed)
     - 0
     - +2.0 (ECO report, routed)
     - n/a
     - 0 (the router's count)
     - not kept
   * - `2026-12-23-eco-fixed-wires`_
     - hiz_tile
     - 6_eco, trial: sizing kept by force, every other net fixed for the router, two router passes; floors held by nine faster flavours; SIGNOFF PASS
     - 0 (ECO report: +6.65)
     - 0
     - +8.7 (ECO report)
     - n/a
     - 0 (the router's count)
     - not kept
   * - `2026-12-23-eco-fixed-wires`_
     - hiz
     - 6_eco, trial: sizing forced, every other net fixed for the router; routed clean, hold 0.37 ps below its floor, so the stage ran again without sizing and passed
     - 0 (ECO report: +10.18 routed)
     - 0
     - +2.1 (ECO report, routed)
     - n/a
     - 0 (the router's count)
     - not kept

   * - `2026-12-23-release-1.0-rebuilt-0f63f02`_
     - hiz_tile
     - 7_final, sign-off, SIGNOFF PASS, release bars, ``make signoff`` of 0f63f02 with the changed ECO stage; equal to the release
     - 0 (worst +6.4)
     - 0
     - +9.3
     - 0
     - 0
     - 1640 (67%)
   * - `2026-12-23-release-1.0-rebuilt-0f63f02`_
     - hiz
     - 7_final, sign-off, SIGNOFF PASS, release bars, ``make signoff`` of 0f63f02 with the changed ECO stage; equal to the release
     - 0 (worst +10.9)
     - 0
     - +1.5
     - 0
     - 0
     - 48640 (55%)
   * - `2026-12-23-eco-larger-drive-put-back`_
     - hiz
     - 6_eco, trial: larger drive alone in the setup fix, 6 cells; 462 nets unseen without wires after global routing, hold 0.26 ps below its floor, FAIL
     - 0 (ECO report: +11.56 routed)
     - 0
     - +2.2 (ECO report, routed)
     - n/a
     - 0 (the router's count)
     - not kept
   * - `2026-12-23-eco-larger-drive-put-back`_
     - hiz
     - 6_eco, trial: larger drive alone, the global router's lost wires put back; routed clean, floors held without flavours, PASS
     - 0 (ECO report: +10.26 routed)
     - 0
     - +2.5 (ECO report, routed)
     - n/a
     - 0 (the router's count)
     - not kept
   * - `2026-12-23-eco-larger-drive-put-back`_
     - hiz_tile
     - 6_eco, trial: sizing kept by force, 8 lost wires put back; routed clean, floors held by 13 faster flavours, PASS
     - 0 (ECO report: +6.66)
     - 0
     - +8.7 (ECO report)
     - n/a
     - 0 (the router's count)
     - not kept
   * - `2026-12-24-eco1-culling-off`_
     - hiz_tile
     - release 1.0 rebuilt from 0f85ede, 6_eco again with the trimmed stage (same DEF and netlist), SIGNOFF PASS with --release
     - +6.4
     - 0
     - +9.3
     - n/a
     - 0
     - 2,704.6
   * - `2026-12-24-eco1-culling-off`_
     - hiz
     - release 1.0 rebuilt from 0f85ede, 6_eco again with the trimmed stage (same DEF and netlist), SIGNOFF PASS with --release
     - +10.9
     - 0
     - +1.5
     - n/a
     - 0
     - 91,455
   * - `2026-12-24-eco1-culling-off`_
     - hiz_eco1
     - ECO 1 stage: patch placed (195 cells added, 176 removed, 0 moved), 1,100 nets routed clean in two passes, timing failed, 81 slew violations; not signed off
     - -64.3 (ECO report; before +9.91)
     - n/a
     - -202.7 (ECO report; before +2.53)
     - 0 (incremental global route)
     - 0 (the router's count; 25 after pass 1)
     - 91,455
   * - `2026-12-24-eco1-drives-and-equivalence`_
     - hiz_tile
     - release 1.0 rebuilt on a replaced machine (d12723d), SIGNOFF PASS with --release
     - +6.4
     - 0
     - +9.3
     - n/a
     - 0
     - 2,704.6
   * - `2026-12-24-eco1-drives-and-equivalence`_
     - hiz
     - release 1.0 rebuilt on a replaced machine (d12723d), SIGNOFF PASS with --release
     - +10.9
     - 0
     - +1.5
     - n/a
     - 0
     - 91,455
   * - `2026-12-24-eco1-drives-and-equivalence`_
     - hiz_eco1
     - ECO 1 first build with drives (d8ea044): 245 cells added, 1,054 nets routed clean, setup missed on two start paths; early sign-off of its layout failed structure, equiv, electrical, lvs and frozen
     - -7.2 (ECO report; +1.45 after two start-cell swaps)
     - n/a
     - +3.08 (ECO report)
     - 0 (incremental global route)
     - 0 (the router's count; 26 after pass 1)
     - 91,455
   * - `2026-12-24-eco1-drives-and-equivalence`_
     - hiz_eco1
     - ECO 1 second build (b4a67a0), restore and timing session run again with 1bd3096; SIGNOFF PASS in a recording run (not --release); flat timing -5.2 ps at func SS
     - +3.9
     - 0
     - +1.8
     - 0 (incremental global route)
     - 0 (the router's count; 24 after pass 1)
     - 91,455
   * - `2026-12-24-release-1.0.1`_
     - hiz_tile
     - release 1.0.1: tile rebuilt by make (views equal to the committed ones), SIGNOFF PASS with --release
     - +6.4
     - 0
     - +9.3
     - n/a
     - 0
     - 2,704.6
   * - `2026-12-24-release-1.0.1`_
     - hiz
     - release 1.0.1: top laid out again from synthesis with the resend repair; SIGNOFF PASS with --release
     - +9.7
     - 0
     - +8.0
     - 0
     - 0
     - 91,455

.. _2026-12-20-hiz_tile-first-placement: 2026-12-20-hiz_tile-first-placement.rst
.. _2026-12-20-hiz_tile-scan-enable-tree: 2026-12-20-hiz_tile-scan-enable-tree.rst
.. _2026-12-20-hiz_tile-first-route: 2026-12-20-hiz_tile-first-route.rst
.. _2026-12-20-hiz-first-placement: 2026-12-20-hiz-first-placement.rst
.. _2026-12-20-hiz_tile-scan-enable-setup: 2026-12-20-hiz_tile-scan-enable-setup.rst
.. _2026-12-20-hiz_tile-hold-margin: 2026-12-20-hiz_tile-hold-margin.rst
.. _2026-12-20-hiz-first-route: 2026-12-20-hiz-first-route.rst
.. _2026-12-21-hiz-second-route: 2026-12-21-hiz-second-route.rst
.. _2026-12-20-hiz-power-grid: 2026-12-20-hiz-power-grid.rst
.. _2026-12-21-hiz-third-route: 2026-12-21-hiz-third-route.rst
.. _2026-12-21-repeatable-flow: 2026-12-21-repeatable-flow.rst
.. _2026-12-21-hiz-hold-buffers: 2026-12-21-hiz-hold-buffers.rst
.. _2026-12-21-vt-recovery: 2026-12-21-vt-recovery.rst
.. _2026-12-21-hiz-power-by-part: 2026-12-21-hiz-power-by-part.rst
.. _2026-12-21-release-1.0: 2026-12-21-release-1.0.rst
.. _2026-12-22-release-1.0: 2026-12-22-release-1.0.rst
.. _2026-12-22-release-1.0-new-machine: 2026-12-22-release-1.0-new-machine.rst
.. _2026-12-22-eco-larger-drive-trial: 2026-12-22-eco-larger-drive-trial.rst
.. _2026-12-22-release-1.0-rebuilt-again: 2026-12-22-release-1.0-rebuilt-again.rst
.. _2026-12-22-eco-full-reroute: 2026-12-22-eco-full-reroute.rst
.. _2026-12-23-eco-changed-nets: 2026-12-23-eco-changed-nets.rst
.. _2026-12-23-eco-fixed-wires: 2026-12-23-eco-fixed-wires.rst
.. _2026-12-23-release-1.0-rebuilt-0f63f02: 2026-12-23-release-1.0-rebuilt-0f63f02.rst
.. _2026-12-23-eco-larger-drive-put-back: 2026-12-23-eco-larger-drive-put-back.rst
.. _2026-12-24-eco1-culling-off: 2026-12-24-eco1-culling-off.rst
.. _2026-12-24-eco1-drives-and-equivalence: 2026-12-24-eco1-drives-and-equivalence.rst
.. _2026-12-24-release-1.0.1: 2026-12-24-release-1.0.1.rst
