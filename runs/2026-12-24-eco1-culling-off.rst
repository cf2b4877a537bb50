ECO 1: culling off on the released top
======================================

ECO 1 adds CULL_OFF, COMPARE bit 2, to the top after release 1.0 (specification, section Culling
off). Release 1.0's RTL and scripts stay as they are. The change is a patch in ``eco/`` that make
applies to a copy under ``build/hiz_eco1/src``, and ``make eco1`` makes it on the release's routed
top, ``build/hiz/6_eco.odb``, in the scripted stage ``flow/hiz/eco1.tcl``.

The release's levels were rebuilt first. A clean clone of 0f85ede built both levels to the top's
post-route ECO stage. The trimmed post-route ECO stage of fc1f44f then ran again on both routed
databases and wrote the same DEF and netlists as the release's stage at both levels, with reports
that differ only in the dropped sizing note and the runtime.

Slack into the result stage before the patch
--------------------------------------------

The force sits on the tiles' codes where they enter the result stage. Before placing it we timed
every path through the tiles' outputs on the release's routed top (``build/hiz/6_eco.odb`` with
its extracted parasitics, function, scan enable low):

::

   Endpoint                                              Required  Actual   Slack
   u_result.res_code[0]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  1317.91  1134.16  183.76 (MET)   setup, SS
   u_counters.tile_counts[44]$_DFF_P_/D                   1315.21  1109.49  205.71 (MET)   setup, SS
   u_result.g_entry[13].data[59]$_DFF_P_/D                 297.40   358.07   60.67 (MET)   hold, FF

The worst path, from ``g_tile[0].u_tile`` to the result port register, has 183.8 ps of setup
slack at SS, so one gate of force fits with room to spare.

Netlist compare
---------------

The patched copy was synthesized with the release's configuration and script: 13,247 cells
against 13,208. ABC maps the two netlists differently well away from the change, so a first
version of the script, which compared by structure, named 198 nets and 686 register inputs as
changed and would have copied 3,423 cells.
``scripts/eco_patch.py`` compares by function instead. Every net of both netlists gets its value
under 2,048 random patterns on the registers', macros' and ports' outputs, which carry the same
names in both, and the set of those sources that it depends on. A net counts as unchanged where
value and sources agree. A named net whose function changed is driven again by its patched cone,
the lowest first, and a register input whose function changed is connected again. Each cone is
copied back to the first nets that the start database already carries. The equivalence check of
the sign-off run then proves the result against the patched netlist.

::

   eco_patch: 91 named nets driven again, 1 pins connected again, 4 registers added, 191 cells copied

The named nets are the 64 bits of ``result_code``, the 24 per-tile reject sums of the cull
counter, since the release's counter reads the tiles' outputs directly, and the write enables of
banks 4 to 6. Those three have the same function in both netlists, but the release's cones also
read three bits of ``u_replay.remaining`` that cannot change them, so their sources differ and
the patched cones replace them. The pin is the D input of
``apb_rdata[2]``, which now reads back CULL_OFF. The registers are the two ``clk_apb`` flops
(``compare[2]``, ``request_compare[2]``) and the two ``clk_core`` flops (``pending_compare[2]``,
``cfg_compare[2]``).

Trials
------

The stage was tried on a copy of the release's routed top before the build ran it. Each try
that failed changed the stage:

- With every start cell and net held as dont_touch, ``repair_design`` was to size and buffer the
  new cells' nets. It stopped at once (``RSZ-3006 Failed to insert buffer before loads for net
  u_counters.tile_rejects_now[1]``), whose loads are start cells. The stage now runs no repair.
  New cells keep the drives that synthesis gave them and take faster flavours only where setup
  needs them after routing, and the stage fails on any new slew or capacitance violation.
- The second try ran its router beside another detailed router and a sign-off run, and the
  kernel stopped the router for lack of memory after 32 minutes. The stage saw no result from its
  router session and failed (``eco1: the router failed (router session failed)``), as it must.
- The first run in the build removed 261 cells, 85 of them the large buffers that carry the
  tiles' outputs across the top (68 BUFx12f, 17 BUFx6f). The copied cones read the tiles' pins
  directly, which left those buffers without loads, and a named net that repair had put behind a
  buffer was driven at its far end. We stopped that run. A new load now joins a net after any
  buffer that is the net's only load, and a named net is driven again ahead of the buffers in
  front of it, so those buffers keep their wires and their loads. The next run removed 176
  cells.

Result
------

The build's run of ``make eco1`` (commit fc1f44f, which holds the fixes above) placed the patch on
the release's routed top:

::

   eco1: start setup 9.91 hold 2.53 cells 22153 leakage_uw 24.449 slew_violations 0 capacitance_violations 0
   eco_patch: 91 named nets driven again, 1 pins connected again, 4 registers added, 191 cells copied
   eco1: patch: 195 cells added, 176 removed, 186 start nets touched
   eco1: scan: u_apb.u_core.cfg_compare\[2\]$_SDFF_PN0_ after u_apb.u_core.cfg_compare[1]$_SDFF_PN0_
   eco1: scan: u_apb.u_regs.compare\[2\]$_SDFF_PN0_ after u_apb.u_regs.compare[1]$_SDFF_PN0_
   eco1: 195 cells added, 0 start cells resized
   eco1: 0 nets put back after global routing, 0 of them not exactly
   eco1: 24636 nets fixed for the router
   eco1: router pass 1: 25 violations, 771 fixed nets lose their wires, 4343 s

The 195 added cells are within the goal of 250, and no start cell moved or changed size. The new
flops joined chain 35 (548 to 550 flops) and chain 39 (103 to 105), so both keep their polarity.
The 176 removed cells are the old drivers of the nets driven again and the logic that fed only
them; they go under the ``[frozen]`` table's ``except`` once the stage has passed.

The first router pass over the touched nets, with every other net fixed, ended after ten
iterations with 25 shorts, all on M2, most of them between a new cell's net and a fixed net
beside the new cells near (250, 80) um, where the result stage sits. The stage freed the 771
fixed nets within 1 um of them, and its second pass routed clean without moving any other wire:

::

   eco_route: 0 violations
   eco1: routed 1100 nets, 0 violations, 0 without wires, 0 fixed nets moved, 0 not restored, 6504 s
   eco1: flavours round 6: 15 failing endpoints, 202 swaps so far, 6608 s

   figure                              start          eco
   setup SS (ps)                        9.91       -64.28
   hold FF (ps)                         2.53      -202.74
   cells                               22153        22172
   leakage TT (uW)                    24.449       25.333
   slew violations                         0           81
   Error: eco1.tcl, 649 eco1: setup -64.28 ps; hold -202.74 ps; slew_violations rose from 0 to 81

Timing failed after routing, and the stage failed and make deleted its database, as they must.
Faster flavours on 202 new cells left 15 endpoints below zero. A session of its own on the
router's database before the flavour swaps, with the stage's parasitics, shows the cause on the
worst setup path at SS (-570.6 ps there):

::

   Fanout  Cap  Slew  Delay   Time
     5    38.3 450.4  263.2  755.7 v u_apb.u_core.cfg_compare[2]$_SDFF_PN0_/QN (SDFHx1_ASAP7_75t_R)
    10    35.1 226.4  192.4  948.0 v eco1__11986_/Y (BUFx2_ASAP7_75t_R)
     8    22.7 419.3  402.4 1350.4 ^ eco1__12082_/Y (NAND2x1_ASAP7_75t_R)
     ...                         1883.9 v u_counters.tile_counts[25]$_DFF_P_/D
                                 -570.6   slack (VIOLATED)

The new ``cfg_compare[2]``, one x1 flop, and the x1 and x2 cells after it carry CULL_OFF to the
force of all eight tiles and the counter across the result stage, with slews of 420 to 685 ps
against the 320 ps limit. The new cells keep the drives that synthesis gave them, which never saw
these wires. The same session gives +1.9 ps of hold at FF, so the stage's -202.7 ps comes after
the flavour swaps or from the stage's own timer after so many edits; it was not traced. The next
run must size and buffer the new cells' nets before routing (``repair_design`` on the new cells
alone stopped on RSZ-3006, see above). ECO 1 therefore has no routed database, no sign-off run
and no own checks on the ECO'd top yet.

The release's levels were signed off again beside it: ``signoff run --release`` gave SIGNOFF PASS
for ``hiz_tile`` (29 passed; setup +6.4 ps, hold +9.3 ps, 4.3917 mW) and ``hiz`` (30 passed;
setup +10.9 ps, hold +1.5 ps, 166.53 mW), and ``make top-scan-shift``, ``top-scan-shift-broken``,
``check-four-state``, ``check-vt``, ``check-clocks`` (insertion 506.8 ps, skew 84.6 ps at SS) and
``check-flat-timing`` (setup +8.1 ps, hold +1.3 ps at func FF) passed with the release's figures.

What is open: drives for the new cells and the cause of the hold figure, then the ECO's final files, its sign-off run with the
removed cells under ``except``, its own checks, the hand-off from the ECO'd top and ``make
signoff`` of release 1.1 from a clean checkout.
