ECO stage: a larger drive, and wires that global routing took off
=================================================================

The ECO stage's setup fix had only faster flavours. A larger-drive step closed the top's setup
in an earlier trial but was dropped, because the reroute of the changed cells' nets left hundreds
of router violations then (run record *ECO stage: a larger drive in the setup fix, tried and not
kept*). The stage now fixes every other net for the router, so we tried the step again. The
first trial missed the hold floor, and tracing that path found a fault in the stage itself: the
global router had taken the wires off 462 nets that the stage never asked it to route. Both
changes are in 32b97c3.

The trials ran on copies of the routed databases of the build of 7a48381, whose stage inputs
are the release's, as in the last two ECO records. At the top, ``ECO_SETUP_FIX=drive`` held the
flavours off, so that the fix had to close the routed top's -12.65 ps by drive alone.

Larger drive
------------

Each cell on a path below zero is tried one drive larger in its flavour, and kept where the path
gains and neither the worst setup nor hold at FF falls. Cells on clock or dont_touch nets and the
scan enable tree keep their sizes, as in sizing. At the top six cells went one drive larger and
closed setup before routing:

::

   eco: setup fix, drive round 1: 6 cells larger so far, worst setup 9.91 ps, 383 s
     load_slew13872 BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L
     _12821_ NAND2x1_ASAP7_75t_R NAND2x2_ASAP7_75t_R
     input12236 BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L   (and three BUFx2 to BUFx3 at SLVT)

Their ten nets routed clean in one router pass and no fixed net moved, but the stage failed:

::

   eco: routed 10 nets, 0 violations, 0 without wires, 0 fixed nets moved, 0 not restored, 2422 s
   eco: FAIL (hold 2.22 ps, below 2.48 ps before recovery)

Nets that global routing left without wires
-------------------------------------------

The worst hold path at FF ran from ``scan_in[38]`` to ``u_apb.u_core.snapshot[11]``, whose input
delay counts from another clock leaf. Against the release's database it lost 0.32 ps, all in the
clock: the capture branch through ``clock_split_0_1`` was 0.50 ps later and the launch branch
0.18 ps later. The extracted coupling of ``clock_split_0_1_net`` rose by 0.5 fF, to
``decision_block[115]``, a net that was not among the ten. That net's wire had changed, and it
had not been fixed for the router either.

A probe of the stage at each step counted the nets without wires. Every net had its wires up to
the moment the stage destroyed the ten nets' wires. ``global_route -end_incremental`` then left
472 nets without wires:

::

   PROBE destroyed: nets without wire 10, decision_block115 1240177224
   PROBE end_incremental: nets without wire 472, decision_block115 none

Since the stage fixes only the nets that still have wires, the detailed router routed those
462 nets anew, and the stage's checks (checksums of the fixed nets, nets left without wires)
could not see them. In the tile's forced sizing trial the same step took 8 nets beyond the 573.
A probe that repeated only the six larger cells and their placement left the other nets' wires
alone, so the 462 come from an earlier step of the stage, which we take to be the sizing that
was tried and undone. We did not trace which swap marks which net.

The stage now records the wires of every net outside the ones that it routes again before the
global router runs, writes back each wire that the router took off, and checks each one against
its checksum. It fails if one differs.

Second trials
-------------

::

   top:  eco: 462 nets put back after global routing, 0 of them not exactly, 1328 s
         eco: routed 10 nets, 0 violations, 0 without wires, 0 fixed nets moved, 0 not restored, 3382 s
         eco: PASS
   tile: eco: 8 nets put back after global routing, 0 of them not exactly, 465 s
         eco: routed 573 nets, 0 violations, 0 without wires, 0 fixed nets moved, 0 not restored, 2065 s
         eco: PASS

With the wires put back the top kept its hold exactly, at the release's +2.53 ps, and needed no
flavour after routing. The tile's forced sizing trial still needed 13 faster flavours after
routing to hold its setup floor, as before, so there the changed nets' own wires cost the slack.

==================================  ==============  ==============  ==============  ==============
Figure                              Top, release    Top, drive,     Top, drive,     Tile, sizing
                                    (flavours)      first trial     wires put back  forced, put back
==================================  ==============  ==============  ==============  ==============
Setup fix                           16 flavours     6 drives        6 drives        not needed
Nets routed again                   0               10 (+462        10              573
                                                    unseen)
Router violations                   n/a             0               0               0
Setup at SS (ECO report)            +9.91 ps        +11.56 ps       +10.26 ps       +6.66 ps
Hold at FF (ECO report)             +2.53 ps        +2.22 ps        +2.53 ps        +8.69 ps
Floors (setup / hold)               +9.91 / +2.48   +9.91 / +2.48   +9.91 / +2.48   +6.64 / +7.75
Flavours after routing              0               7               0               13
Leakage at TT, std cells            24.455 uW       24.327 uW       24.296 uW       3.953 uW
ECO stage verdict                   PASS            FAIL            PASS            PASS
==================================  ==============  ==============  ==============  ==============

The run record *ECO stage: every other net fixed for the router* put the top's hold loss after
routed sizing (2.11 ps against 2.48 ps) down to the coupling of the changed nets' wires. Those
trials had the same fault, so part of that loss came from nets that the stage did not know it
had routed. The top's routed sizing has not been tried again with the wires put back.

The release is unchanged
------------------------

At the Makefile's thresholds the flavours close the top's setup, sizing is undone before
routing, and the router does not run. The stage of 32b97c3, run on copies of the routed
databases of the clean build of 0f63f02 (run record *Release 1.0 rebuilt with the changed ECO
stage*), wrote a DEF, netlist and SPEF equal to that build's at both levels. Its reports differ
only in the runtime and, at the top, in the setup fix's line, which now also counts 0 larger
drives.

What is open
------------

- Sizing is still not kept in the build, since it saves 0.34% of the tile's leakage and 0.10% of
  the top's. The top's routed sizing has not been tried with the wires put back, and no
  routed-sizing database of the top has been through sign-off.
- The larger drive has passed the stage at the top in this trial only, and neither trial
  database went through sign-off.
- The fix adds no buffer.
- Which earlier step makes the global router take the 462 nets' wires was not traced.
- A trial of the tile with the root nets' non-default rules kept for the router routed its 573
  nets clean in two passes and passed the stage (setup +7.41 ps, hold +8.73 ps after 16
  flavours). The stage still takes the rules off, as in 32b97c3.
