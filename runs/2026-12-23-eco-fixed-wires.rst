ECO stage: every other net fixed for the router
===============================================

In run record *ECO stage: changed cells' nets alone, and a fallback to the Vt swaps*, routed
sizing never passed the stage. We had put that down to the detailed router, which rewrote about
1,600 nets beside the ones that it was given, clock nets among them. The stage now fixes every
net that sizing did not change before the router runs, so that the router can route the changed
nets alone. This record gives the trials of that change and what they showed about the real
cause.

The trials ran on copies of the same routed databases (5_2_drt) as the last record, those of
the build of 7a48381, whose stage inputs are the release's, with sizing forced by
``ECO_SIZING_MIN_SAVING=0``.

Fixed wires
-----------

The router leaves a net alone where its wire is of type FIXED. The database's Tcl interface has
no way to change that type in place, so the stage reads each kept wire into a list of steps
(paths, points, vias, the router's patches and the non-default rule of each path) and writes it
again as FIXED. After the router it writes each one back as ROUTED from the same list. We
checked the two encodings on every signal net of both release databases: FIXED and back gave
the original opcodes and data exactly on all 10,903 nets of the tile and 24,946 of the top, and
a wire written back with one point moved by one unit was seen as a mismatch. The stage compares
a checksum of each wire written back with one taken before, and fails on any difference.

With every other net fixed, the router wrote no fixed net with a new length or new vias in any
trial below. It does write many of them back in its own encoding, so the stage writes each one
again from its record after every pass.

The floors were not lost to the clock nets
------------------------------------------

With every net outside the changed ones fixed, the first trials gave almost the same figures
after routing as the trials of the last record, in which the router could move any net:

==================================  ==================  ==================
Figure after routing                Router free         Other nets fixed
                                    (last record)       (this record)
==================================  ==================  ==================
Tile: setup at SS                   +6.40 ps            +6.40 ps
Tile: hold at FF                    +7.74 ps            +7.70 ps
Top: setup at SS                    +9.44 ps            +9.49 ps
Top: hold at FF                     +2.03 ps            +2.06 ps
Floors (before recovery)            tile +6.64 / +7.75, top +9.91 / +2.48
==================================  ==================  ==================

So the moved clock wires were not the cause. The new wires of the changed nets couple to the
nets beside them, the scan enable tree's among them, and that alone takes the worst paths 0.2 to
0.5 ps below their floors at both levels. No routing of the changed nets alone can avoid it.

The stage used to meet that by putting back the old flavours of the cells on the failing paths,
round by round, and then of every cell. On the tile that undid all 2,646 Vt swaps and still left
setup at +6.40 ps, because no cell on the path had been swapped. The stage now gives the paths
below a floor faster flavours on their cells, as its setup fix before recovery does, and paths
below the hold floor slower flavours on their combinational cells. Neither moves a wire.

A second router pass in a session of its own
--------------------------------------------

On the tile the router came down to two shorts on M2 and could not clear them among fixed wires:

::

   Number of violations = 1397, 57, 47, 11, 11, 2, 2, 2, 2, 2
   violation type: Short
       srcs: net:_03906_ net:net976
       bbox = (12.2620, 18.8460) - (12.3080, 18.8640) on Layer M2

Both nets are changed ones, beside ``load_slew976``, which sizing took from BUFx4f to BUFx4. The
stage therefore frees every fixed net with a wire within 1 um of a violation left after a pass,
72 nets here, and runs the router again. A second ``detailed_route`` in the same session did not
route those 72 nets at all, because the router keeps its own copy of the design between calls,
and left them without wires while reporting no violation. Each pass now runs in an OpenROAD
session of its own on a database that the stage writes, and the stage fails when a net is left
without wires. A pass ends after ten iterations, where the router would otherwise work on to its
limit of 64 on a violation that no free wire can clear.

Trials of the stage
-------------------

The tile's trial was run with ``ECO_SIZING_MIN_SAVING=-1``, so that the stage kept sizing
whatever it saved, and the top's with the same setting. Both routed clean and moved no fixed
net:

::

   tile: eco_route: 2 violations / router pass 1: 2 violations, 72 fixed nets lose their wires
         eco_route: 0 violations
         eco: routed 573 nets, 0 violations, 0 without wires, 0 fixed nets moved, 0 not restored, 1166 s
         eco: setup after routing round 1: 3 failing endpoints, 9 cells swapped so far, worst setup 6.65 ps
         eco: PASS
   top:  Number of violations = 590, 18, 6, 0
         eco: routed 451 nets, 0 violations, 0 without wires, 0 fixed nets moved, 0 not restored, 2372 s
         eco: setup after routing round 1: 1 failing endpoints, 7 cells swapped so far, worst setup 10.18 ps
         eco: FAIL (hold 2.11 ps, below 2.48 ps before recovery)

On the tile, nine cells on the scan enable paths took faster flavours and brought setup back to
+6.65 ps. The final stage and the sign-off command then ran on that database in a clone of
425180d, whose sign-off configuration and final stage equal this commit's, and gave **SIGNOFF
PASS hiz_tile** with all 29 checks passed. The tile's views were not written again from the
trial, so the ``rebuilt`` check held the release's views to themselves.

At the top, seven faster flavours took setup to +10.18 ps, above its floor. Hold at FF stayed at
+2.11 ps, 0.37 ps below its floor, at ``u_apb.u_regs.u_acknowledge_sync.stage1``. The hold fix by
slower flavours found no cell that it may change on that path, so the stage ran again without
sizing and passed with the release's figures.

==================================  ==============  ==============  ==============
Figure                              Tile, Vt swaps  Tile, routed    Top, routed
                                    alone           sizing kept     sizing (dropped)
==================================  ==============  ==============  ==============
Cells resized                       0               272             314
Nets routed again (freed)           0               573 (72)        451 (0)
Fixed nets moved by the router      n/a             0               0
Router violations                   0               0               0
Setup at SS (ECO report)            +6.65 ps        +6.65 ps        +10.18 ps
Hold at FF (ECO report)             +9.33 ps        +8.69 ps        +2.11 ps
Leakage at TT, std cells            3.881 uW        3.932 uW        24.455 uW
ECO stage verdict                   PASS            PASS            FAIL, then PASS
                                                                    without sizing
Sign-off                            PASS (release)  PASS (trial)    not run
==================================  ==============  ==============  ==============

Sizing is not worth its route
-----------------------------

Before routing, sizing saves 0.013 uW (0.34%) of the tile's leakage after the Vt swaps and
0.025 uW (0.10%) of the top's. The faster flavours that hold the floors after routing cost more
than that, so on the tile the routed and recovered database leaks 3.932 uW against 3.881 uW with
the Vt swaps alone. At the Makefile's thresholds (1% in the tile, 5% at the top) sizing is undone
before routing, and it would be dropped after routing at any threshold of zero or more.

The release is unchanged
------------------------

With the Makefile's settings on the same routed databases, the stage of this record wrote at
each level a DEF and netlist equal to the release's, a SPEF that differs only in its date line,
and a report that differs only in the note on the undone sizing (272 against 273 cells in the
tile, 314 against 555 at the top) and the runtime.

What is open
------------

- Sizing saves too little leakage to be kept at either level, so the build keeps the Vt swaps
  alone. The routed sizing path has passed the stage and sign-off on the tile in a forced trial
  only.
- At the top, hold after routed sizing stayed 0.37 ps below its floor, and the stage has no fix
  for a hold path whose cells are registers or already at RVT.
- A second router pass was needed once, on the tile, and cleared its two violations. The retry
  after DRT-1231 in a session of its own has not been seen, since no trial stopped at a pin.
- The larger drive in the setup fix (run record *ECO stage: a larger drive in the setup fix,
  tried and not kept*) was not tried again.
