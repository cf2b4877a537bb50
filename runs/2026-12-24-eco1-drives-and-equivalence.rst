ECO 1: drives, equivalence and the second build
===============================================

The first build of ECO 1 failed on the synthesized drives of the new CULL_OFF fanout (run record
*ECO 1: culling off on the released top*). This record covers the next three builds of the
stage on a replaced machine, and the early sign-off run that read the first of them.

Release 1.0 on the replaced machine
-----------------------------------

The build folder was gone, so ``make`` rebuilt both levels of release 1.0 from the committed
files. The top started from copies of the committed tile views, which the rebuilt tile then
wrote again byte for byte. The top's post-route ECO stage gave the release's figures (setup
+9.91 ps, hold +2.53 ps, 22,153 cells), and the sign-off runs matched the release run:

::

   SIGNOFF PASS hiz_tile: 29 passed   setup +6.4 ps, hold +9.3 ps, 4.3917 mW
   SIGNOFF PASS hiz: 30 passed        setup +10.9 ps, hold +1.5 ps, 166.53 mW

``make top-scan-shift``, ``top-scan-shift-broken``, ``check-four-state``, ``check-vt``,
``check-clocks`` (insertion 506.8 ps, skew 84.6 ps at SS) and ``check-flat-timing`` passed on the
rebuilt top.

Drives before routing
---------------------

The stage now repairs every net that a new cell drives before it routes, with placement
parasitics (``rsz::repair_net_cmd``, slew and capacitance margins of 20% as in the flow). Wires
up to 160 um stay whole, against the flow's 100 um, since 100 um gave 248 added cells against the
goal of 250. A start net that gained new loads far from its driver (slew above 180 ps at them)
gives those loads a buffer beside the driver, so that no start cell changes size. Paths through
new cells inside 20 ps of setup at SS then take larger drives or faster flavours, and paths
inside 10 ps of hold at FF a hold buffer ahead of the endpoint.

A trial on the release's clock-tree database showed why the stage's hold figure had been
-202.7 ps: the SDC's crossing lists (``*u_core.pending_compare*`` among them) are collected when
the SDC is read, and the stage had read it before the new registers existed, so
``pending_compare[2]`` was timed for hold against ``clk_apb`` (-366 ps there). The stage now reads
the SDC again after the patch. Sign-off reads the final netlist and was never affected.

First build (commit d8ea044)
----------------------------

::

   eco1: drives: 4 start nets with a buffer for far new loads, 199 new nets repaired, 48 buffers added
   eco1: setup round 1: 17 endpoints under the margin, 8 upsized, 70 faster
   eco1: hold round 1: 4 paths under the margin to 2 endpoints, 2 buffers
   eco1: 245 cells added, 0 start cells resized
   eco1: router pass 1: 26 violations, 675 fixed nets lose their wires, 3243 s
   eco1: routed 1054 nets, 0 violations, 0 without wires, 0 fixed nets moved, 0 not restored, 4815 s
   eco1_timing: after setup -7.23 hold 3.08 cells 22222 leakage_uw 24.552 slew_violations 0

Slews and hold were clean. Setup missed by 7.2 ps and 2.7 ps on two start paths that held no
new cell, the reset synchronizer to the configuration clock gate's enable and a counter bit to
``cull_sum[4]``, both through nets that the router had freed beside the new cells. The timing
session now gives faster flavours to the start cells of such a path, a swap kept only where the
endpoint gains and hold at FF stays at the start's figure. On the first build's routed database
two swaps gave setup +1.45 ps and hold +3.08 ps. Since make deleted the failing stage's
database, the stage now keeps it as ``6_eco_failed.odb``.

Early sign-off of the first build
---------------------------------

The fixed timing session and the final stage were run outside make on the first build's router
database, and the result was signed off without ``--release`` (commit bfe2f3a). The run found
faults that the stage's own figures can't see:

::

   FAIL  structure  fail loop: 2 combinational loops not listed under [[allow]] what = "loop"
   FAIL  equiv      fail registers: 2 of 3941 registers' next states differ from the synthesised
                    netlist: u_apb.u_regs.compare[2], u_apb.u_regs.request_compare[2]
                    fail macros: 4 of 5704 macro inputs differ: g_bank[4..5] ce_in, we_in
   FAIL  electrical fail port_buffers: 3 ports meet logic with no buffer or pad between:
                    apb_addr[2], apb_addr[3], apb_wdata[2]
   FAIL  lvs        fail gds/wires: 8 wires, vias or pins of the database are missing from the GDS
                    fail shorts: 2 shorts: scan_enable_leaf_net_7_1011952 to ... to
                    u_counters.u_miss_high_gate.enable, _11493_ to the inside of
                    u_apb.u_core.pending_compare[2]$_DFF_P_
   FAIL  frozen     fail placement: 176 changes: _11943_ (removed), ...
   PASS  slack      36 of 36 items passed

Each has its cause in the stage:

- COMPARE's write enable is a decode of many address bits, which is 0 in almost every one of
  the 2,048 random patterns of ``scripts/eco_patch.py``, so another register's write enable had
  the same signature and the same sources and was reused for ``compare[2]``. Nets that read at
  most 16 sources are now also compared on every assignment of them. The patch now reads
  ``_11473_`` where it read ``_11443_``.
- The write enables of banks 4 to 6 were driven again only because the release's cones read
  three bits of the replay count that can't change them. Their copies reused buffered nets of
  the same enables and closed two loops. A net now counts as unchanged where its values agree and
  the patched cone reads the release's sources or fewer of them, so the three are left alone
  (88 nets driven again, 183 cells copied, from 91 and 191).
- A new load on an input port's net stopped at the port, ahead of its hold and input buffers. It
  now joins after them.
- The router keeps fixed wires as they are and does not hold them against a cell placed over
  them. A start net with a wire inside a new cell's box, on a layer that the cell's own shapes
  use, is now routed again (11 nets on the trial).
- The removed cells now stand under the frozen table's ``except``.

The missing GDS wires lie on M2 over three start flops, away from any new cell, and their cause
was not found.

With the first two fixes, a trial layout of the patch before routing passed ``structure``,
``equiv`` and ``crossings`` in a sign-off run of those checks alone.

Second build (commit b4a67a0)
-----------------------------

::

   eco_patch: 88 named nets driven again, 1 pins connected again, 4 registers added, 183 cells copied
   eco1: patch: 187 cells added, 172 removed, 171 start nets touched
   eco1: drives: 4 start nets with a buffer for far new loads, 191 new nets repaired, 48 buffers added
   eco1: hold round 1: 2 paths under the margin to 1 endpoints, 1 buffers
   eco1: 11 start nets with a wire under a new cell routed again
   eco1: 236 cells added, 0 start cells resized
   eco1: router pass 1: 24 violations, 579 fixed nets lose their wires, 2082 s
   eco1_timing: flavours round 1: 2 failing endpoints, 0 new and 2 start cells swapped so far
   eco1: after setup 3.95 hold 3.19 cells 22217 leakage_uw 24.586 slew_violations 0 capacitance_violations 0, 3730 s

The stage passed, and so did every sign-off check up to routing, equiv, rtl, structure,
electrical, frozen and gatesim among them, except two. ``lvs`` still found the 8 M2 wires missing
from the GDS, and ``routing`` found 24,340 minimum-area and corner-spacing violations, 95% of
them on nets that the stage had not routed. Their wires had lost the router's patches: net
``_00001_`` had 69 wire steps with three patch rectangles in the start database and in the
router's database, and 31 steps with none in the stage's output. The timing session had
extracted the routed database and then written it back with its two flavour swaps, and the
extractor orders every wire again. Extraction now runs in a session of its own (commit 1bd3096).

The router's database of the second build was kept, so the stage's last two steps ran again
outside make with the fixed session: the restore step, then the timing session. Net ``_00001_``
then had the start's 69 steps and the same checksum, and the figures were unchanged (setup +3.95
ps, hold +3.19 ps, two start cells to a faster flavour). That database replaced the stage's
output in the build folder, and ``make eco1`` wrote the final files, the GDS and the views from
it. A whole build of the fixed stage by make has not run.

Sign-off of the second build
----------------------------

``signoff run signoff/hiz_eco1.toml --record`` at commit fadb193 (the tool refuses ``--release``
and ``--record`` in one run, and there was no time for a second run of 50 minutes):

::

   PASS  equiv        6 of 6 items passed
   PASS  frozen       6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  routing      5 of 5 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        4 of 4 items passed
   SIGNOFF PASS hiz_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record

The 8 M2 wires missing from the GDS were the same lost patches, and ``lvs`` passes now.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release top (hiz)
     - ECO'd top (hiz_eco1)
   * - Setup, worst of both modes at SS (ps)
     - +10.9
     - +3.9
   * - Hold, worst of both modes at FF (ps)
     - +1.5
     - +1.8
   * - Standard cells (ECO report)
     - 22,153
     - 22,217
   * - Wire length (um)
     - 486,820
     - 493,212
   * - Leakage of the standard cells at TT (uW, ECO report)
     - 24.449
     - 24.586
   * - Power at TT, workload (mW)
     - 166.53
     - 166.61
   * - Cells added, removed, resized, moved
     - 
     - 236, 172, 2, 0
   * - Nets rerouted
     - 
     - 958

The own checks on this layout:

::

   scan shift: PASS (build/hiz_eco1/7_final.v)            chain 35: 550 flops, chain 39: 105 flops
   four-state: PASS (500 core and 92 APB cycles checked, 12 results, 33 fills)
   clock_report: PASS (SS, TT, FF)                         insertion 508.8 ps, skew 85.7 ps at SS
   flat_timing func SS setup_wns_ps -5.2 at u_counters.tile_counts[43]$_DFF_P_/D
                                         from g_tile[0].u_tile/out_valid$_SDFF_PN0_/QN
   flat_timing: FAIL (func SS: setup slack negative)
   flat_timing: PASS (func FF)                             hold +1.6 ps
   flat_timing: PASS (shift SS), PASS (shift FF)
   vt_report: PASS (hiz)                                   SLVT 3.34%, LVT 26.70%, RVT 69.96%

Flat timing fails by 5.2 ps on a path from tile 0's ``out_valid`` through the new force into
the cull counter, which the top's sign-off with the tile's views passes. The release had 8.1 ps
of flat setup; the force and the two start-cell swaps left too little to cover the difference
between the tile's view and its flat netlist. The next build needs that margin in the ECO's
setup fix. Still open: a whole build of the fixed stage by make, the ``--release`` run, the
hand-off from the ECO'd top and ``make signoff`` of release 1.1 from a clean checkout.
