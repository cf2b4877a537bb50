Release 1.0 rebuilt again on a new machine
==========================================

The build machine was replaced once more, and its build folder went with it. We ran ``make
signoff`` from a clean checkout of ad890f9, with an empty build folder and the locked limits
beside the checkout. ad890f9 differs from the release commit 145944d in documents, run records
and pictures, and in the hand-off read-back, which also reads the top's TT view. Every file that
a stage up to sign-off reads is the release commit's.

The run was not one uninterrupted command. While it ran we tried a larger-drive step in the ECO
stage (run record *ECO stage: a larger drive in the setup fix, tried and not kept*), which
a769cb4 added and 7a48381 took out again. We stopped the run as the top's ECO stage began, after
both levels had been routed at ad890f9, and started it again. The checkout was moved to a769cb4
and then to 7a48381 before the top's ECO stage ran. Since the stage script had changed twice, the
tile's ECO stage ran again, with 7a48381's script, whose content is the release's, and its
final stage and views were written again. Everything after that ran once, at 7a48381:
the top's ECO and final stages and views, sign-off at both levels under the release bars, every
own check and the hand-off. It ended with ``make signoff: every step passed``.

Every figure below equals the release run's, to the last digit printed, at both levels.

::

   SIGNOFF PASS hiz_tile: 29 passed; not applicable: frozen, macros, antenna, levels, faults
   SIGNOFF PASS hiz: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   figures: ... synth_cells=13189 die_area_um2=91455 cell_area_um2=3552 wire_length_um=4.8682e+05
            power_mw=166.53 setup_slack_ns=0.010912 hold_slack_ns=0.001472

==================================  ========================  ========================
Figure                              hiz_tile                  hiz
==================================  ========================  ========================
Setup at SS, func                   +6.4 ps                   +10.9 ps
Hold at FF                          +9.3 ps                   +1.5 ps
Power at TT, workload               4.39 mW                   166.53 mW
Cell area                           1,639.8 um2               3,552 um2
Wire length                         58,871 um                 4.8682e+05 um
ECO setup fix at the top            n/a                       -12.65 to +9.91 ps, 16 cells
Vt shares (SLVT, LVT, RVT)          0.0, 9.5, 90.5%           3.3, 26.5, 70.2%
Leakage at TT, ECO report           19.39 to 3.88 uW          41.37 to 24.45 uW
==================================  ========================  ========================

The own checks gave the release run's figures:

================================  ===========================================================
Check                             Result
================================  ===========================================================
``make tile-scan-shift``          PASS, 4 chains; the copy with chain 1 broken is rejected
``make top-scan-shift``           PASS, 40 chains through the tile copies; the copy with
                                  chains 21 and 33 broken is rejected
``make check-four-state``         PASS, 500 core and 92 APB cycles, 12 results, 33 fills
``make check-vt``                 SLVT 0.0%, RVT 90.5% in the tile; SLVT 3.3%, RVT 70.2% at
                                  the top; leakage 3.88 and 23.64 uW at TT
``make check-clocks``             PASS: insertion 506.8 ps, skew over both levels 84.6 ps at
                                  SS, 66.4 ps at TT and 59.9 ps at FF, port registers within
                                  20.1 ps (SS) and 22.3 ps (FF) of their mean
``make check-flat-timing``        PASS: func SS setup +8.1 ps, func FF hold +1.3 ps, shift SS
                                  setup +670.6 ps, shift FF hold +10.2 ps
``make handoff``                  written, 35 files (the release run's 30 and the five of the TT
                                  read-back), MANIFEST at commit 7a48381 with a clean
                                  working tree; the top's abstract and its SS, TT and FF views
                                  read back, latest res_code 691.0 ps (SS) and 403.8 ps (FF)
================================  ===========================================================

Two leakage figures at the top
------------------------------

The top's leakage at TT after recovery reads 24.45 uW in the ECO report and 23.64 uW in ``make
check-vt``, on the same 22,153 cells. We summed the standard cells' leakage at TT on this run's
recovered top (6_eco) under the conditions of each:

=================================================================  ==============
Conditions                                                         Leakage
=================================================================  ==============
The cells' Liberty alone, as ``make check-vt`` reads it             23.637 uW
With the tile and SRAM views at TT                                  24.436 uW
Three corners, those views and the functional SDC as the ECO        24.457 uW
stage reads it
The ECO report, which also reads the extracted parasitics           24.449 uW
=================================================================  ==============

The kit's cells give their leakage by input state (1,096 ``when`` conditions in one of the RVT
libraries at TT), and the timer weighs each state by the probability of the input values. Without
the tile and SRAM views, the nets that the tiles and SRAMs drive have no driver, so the cells
that read them are weighed otherwise. That accounts for 0.80 of the 0.81 uW. The last 0.008 uW
between the ECO stage's own session and the same conditions rebuilt was not traced. In the tile,
which has no macro, the three conditions give the same 3.881 uW. The SDC moves the figure too: at
TT alone, with the views and the SDC read without the flow's settings, the same cells give
24.820 uW.

Not checked
-----------

- The run was stopped and started again, as above, so it was not one clean command from start
  to end. The stages that ran twice or three times (the tile's ECO, final and views) gave the
  release's figures each time that sign-off or the ECO report read them.
- The databases were compared with the release run's by their figures only, since that
  machine's build folder is gone.
- Hold at FF at the top stays at +1.5 ps, the thinnest margin of the release.
