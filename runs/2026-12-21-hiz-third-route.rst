hiz: third route, signed off
============================

This run took the top from the scan stage to GDS again with a fix for each miss of the second
route, and ran the whole sign-off (``signoff run signoff/hiz.toml --record``) and our own checks
on it. The flow is that of commit ecb1805. The top gives SIGNOFF PASS, and every own check passes.

Changes since the second route
------------------------------

===========================================  ====================================================
Miss in the second run                       Change
===========================================  ====================================================
Setup -21.7 ps and -7.3 ps on the scan       The placement stage puts repeaters of its own on
wires to and from tile 7                     all 64 tile scan wires, about every 60 um from the
                                             port's buffer up into the band and east along it,
                                             staggered over eight rows, and keeps their nets
                                             from repair (189 nets). In the second route, later
                                             setup repair had taken out the repeaters east of
                                             x = 117 um.
4 slew misses on ``scan_mode`` (0.350 ns)    The scan stage gives ``scan_mode`` a chain to the
                                             tiles beside the scan enable's, and one buffer for
                                             the reset bypass gates. Both modes hold the port by
                                             case analysis, so neither ``buffer_ports`` nor
                                             repair had touched the net.
Static drop 2.91% on VSS above tile 0        The tile macro grid's halo is 0.54 um, as the
                                             SRAMs' already was.
Skew over both levels 114.5 ps at SS         The SRAM leaves are built 30 ps ahead of the
                                             registers at the tree stage instead of 60 ps.
===========================================  ====================================================

The delay buffers of the tree stage now get nets of their own name (``clock_delay_net``), so the
final stage no longer has to rename nets that share a cell's name.

Clock tree
----------

The clock tree stage log gives, with placement parasitics and no derates:

.. code-block:: text

   SS: 3834 registers 487.1 to 523.3 ps, mean 506.9, spread 36.2
   SS: 817 port registers 493.1 to 518.8 ps, mean 506.8, farthest 13.7 from it
   SS late: SRAM pins 492.4 to 507.1 ps
   SS: both levels 468.9 to 523.3 ps, skew 54.4
   FF: 817 port registers 313.0 to 334.7 ps, mean 322.9, farthest 11.8 from it
   FF: both levels 301.8 to 336.8 ps, skew 35.0

The SRAM pins now lead the registers' mean by 24 to 38 ps at SS and by -3 to 8 ps at FF. Hold
repair inserted 5,244 buffers after the tree (4,482 in the second route) and 637 after global
routing (828).

Global and detailed route
-------------------------

No overflow on any layer (M2 13.8% to M7 5.0% used). With the scan enable held low, global
routing read +0.3 ps of setup at ``u_lookup.entries[2]`` and +16.6 ps at tile 7's scan inputs,
which had read -49.6 ps in the second route. Hold was +11.4 ps. Detailed routing converged in
54 minutes on eight threads:

.. code-block:: text

   9216 904 581 20 6 4 4 0

Sign-off
--------

=============  ======================================  ======================================
Check          Second route                            Third route
=============  ======================================  ======================================
slack          setup -21.7 ps and -7.3 ps, hold        setup +17.2 ps (func SS, ``miss_ready``
               +2.5 ps at FF                           to ``u_staging``), output setup
                                                       +12.9 ps (tile 7's ``scan_out[1]``),
                                                       hold +6.4 ps (func FF)
electrical     4 pins over, on ``scan_mode``           pass, worst slew 0.260 ns (0.32)
ir             VDD 1.39%, VSS 2.91%                    VDD 1.39%, VSS 1.54% (at most 2.0%)
clocks         pass                                    pass, port registers within 18.5 ps
                                                       at SS (47.15 ps), clock slew 56.3 ps
                                                       at TT (60 ps)
drc            pass                                    pass
levels         fail (tile GDS written again)           pass
=============  ======================================  ======================================

The verdict line was:

.. code-block:: text

   SIGNOFF PASS hiz: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The first attempt at this run was stopped after its ir check, because slack, electrical and ir
failed only on the rule that a pending row under which nothing fails must go. The rows were
removed and the whole run was started again, and that run is the one recorded in
``runs/signoff.csv``.

Two limits of the command's checks apply. Its DRC deck ran on 190 of the die's 946 windows,
chosen by the command, and 109,348 markers lie in 17 rules that stock blocks break too and are not
judged. Paths that touch the SRAMs are timed on their typical-only views, so those figures are
estimates. Power is 168.4 mW at TT on the workload. From the power check's instance table it
is made up as follows:

==========================================================  ========
Part                                                        Power
==========================================================  ========
Top's own cells (buffers 13.1 mW, other cells 4.9 mW)       18.0 mW
SRAMs by their Liberty views (banks 26.7, register files     44.2 mW
17.5)
SRAMs at the stated 8 mW and 2 mW                           70.0 mW
Tiles at their own run's 4.52 mW                            36.2 mW
==========================================================  ========

The sign-off configuration adds the specification's 8 mW and 2 mW to each SRAM's own power from
its view, so the SRAMs count twice. With the stated figures alone the block draws about 124 mW.
The static drop is judged on the larger figure and passes. The second route recorded 132.0 mW. Its instance table is gone, so the
cause of that difference has not been traced.

Own checks
----------

=======================  ======================================  ====================================
Check                    Second route                            Third route
=======================  ======================================  ====================================
Insertion, SS            504.2 ps                                506.6 ps (TT 390.8, FF 325.1)
Skew over both levels    114.5 ps (SS), 76.8 (TT), 61.4 (FF)     84.6 ps (SS), 56.3 (TT), 42.4 (FF)
Port registers           21.3 ps (SS), 16.9 ps (FF)              17.6 ps (SS), 13.3 ps (FF)
Flat timing, func SS     setup -157.5 ps, hold +20.3 ps          setup +5.9 ps, hold +18.8 ps
Flat timing, func FF     setup -1.8 ps, hold +2.5 ps             setup +189.7 ps, hold +6.4 ps
Flat timing, shift       pass at SS and FF                       hold +22.5 ps (SS), +9.1 ps (FF)
Vt, top                  SLVT 6.0%, RVT 58.7%, 42.7 uW           SLVT 5.5%, LVT 34.6%, RVT 59.9%,
                                                                 40.5 uW at TT
Scan shift, top          40 chains pass                          40 chains pass, broken copy rejected
=======================  ======================================  ====================================

The skew over both levels now runs from ``g_bank[0]``'s clock pin (386.9 ps) to a flop of tile 5
(471.5 ps). The SRAM clock pins arrive at 361 to 431 ps and the top's registers within 39.7 ps of
each other. Flat timing at func SS binds on the same path as sign-off (``miss_ready`` into
``u_staging.miss_addr[2]``), 11.3 ps tighter than sign-off reads it.

No Vt recovery was needed: the mix is met at both levels as routed, so the shares and leakage
above are those before and after.

make signoff from a clean checkout
----------------------------------

``make signoff`` ran in a fresh clone of ecb1805 with an empty build folder, alongside the run
above, at the Makefile's thread counts. It built both levels from synthesis to GDS and gave the
tile SIGNOFF PASS, but the top's sign-off stopped at once on every check that reads the tile at
TT:

.. code-block:: text

   ERROR crossings    0 of 1 items passed, 4 s
           error run: corner TT: there is no file build/hiz_tile/views/hiz_tile_tt.lib

The main build had that view from an earlier run, and nothing in the Makefile asked for it ahead
of the top's sign-off. The Makefile now does (ec730cc). The clone was brought to ec730cc, which
changes no input of any flow stage, and ``make signoff`` was run again in it: no stage was
rebuilt, the tile's view was written, and every step passed (``exit 0``). Its top is built by the
same flow as the signed-off one, in a build of its own:

=============================  ==============================  ==============================
Figure                         Signed-off build                Clean checkout
=============================  ==============================  ==============================
Tile setup (SS), hold (FF)     +13.2 ps, +9.8 ps               +11.8 ps, +9.0 ps
Top setup (SS), hold (FF)      +12.9 ps, +6.4 ps               +17.9 ps, +8.4 ps
Top power (TT)                 168.4 mW                        168.5 mW
Insertion, skew (SS)           506.6 ps, 84.6 ps               509.6 ps, 80.9 ps
Port registers (SS)            17.6 ps                         17.9 ps
Flat timing, func SS setup     +5.9 ps                         +3.5 ps (scan_in[31] into tile 7)
Flat timing, func FF hold      +6.4 ps                         +8.7 ps
Vt, top                        SLVT 5.5%, RVT 59.9%            SLVT 5.4%, RVT 60.2%
=============================  ==============================  ==============================

The two tiles differ slightly (cell area 1,638.2 against 1,638.3 um2, wire 58,212 against
58,357 um), so the tile's flow does not repeat exactly between builds at the same thread counts.
The two synthesized netlists differ in which name Yosys keeps for about 2,000 aliased nets. The
placement and clock tree stage reports are identical, and the figures first differ after the
global route stage's repair. The clone has no locked limits beside it, so its ``lock`` check
was not applicable. Its whole sequence took about two hours of wall time while the other runs
shared the machine.
