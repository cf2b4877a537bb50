Release 1.0 rebuilt with the changed ECO stage
==============================================

Since the release commit 145944d the ECO stage has changed three times (run records *ECO stage:
every signal net routed again after sizing*, *ECO stage: changed cells' nets alone, and a
fallback to the Vt swaps* and *ECO stage: every other net fixed for the router*). Each change
was held to the release by running the stage on copies of routed databases. This run is the
whole build instead. We ran ``make signoff`` from a clean checkout of 0f63f02, with an empty
build folder and the locked limits beside the checkout, at the pinned thread counts. It ran
once, without a stop, and ended with ``make signoff: every step passed``.

Both levels came out the same as in the release rebuild of 145944d (run record *Release 1.0
rebuilt again on a new machine*). The synthesized netlists, and the ECO and final stages' DEF,
netlists and SPEF, are equal at both levels, the SPEF apart from its date line. The ECO reports
differ only in the note on sizing that was tried and undone (272 cells against 273 in the tile,
314 against 555 at the top) and in the runtime. The 6_eco and 7_final databases differ as files
while everything written from them is equal.

::

   SIGNOFF PASS hiz_tile: 29 passed; not applicable: frozen, macros, antenna, levels, faults
   SIGNOFF PASS hiz: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   figures: ... synth_cells=12461 die_area_um2=2704.6 cell_area_um2=1639.8 wire_length_um=58871
            power_mw=4.3917 setup_slack_ns=0.006396 hold_slack_ns=0.009329
   figures: ... synth_cells=13189 die_area_um2=91455 cell_area_um2=3552 wire_length_um=4.8682e+05
            power_mw=166.53 setup_slack_ns=0.010912 hold_slack_ns=0.001472
   handoff_manifest: 35 files, commit 0f63f02e5ec6, working tree clean

Every own check gave the release run's figures:

================================  ===========================================================
Check                             Result
================================  ===========================================================
``make tile-scan-shift``          PASS, 4 chains, and the broken copy is rejected
``make top-scan-shift``           PASS, 40 chains through the tile copies; the copy with
                                  chains 21 and 33 broken is rejected
``make check-four-state``         PASS
``make check-vt``                 SLVT 0.01%, RVT 90.47% in the tile, both met, as in the
                                  release run
``make check-clocks``             PASS: insertion 506.8 ps, skew over both levels 84.6 ps at
                                  SS, 66.4 ps at TT and 59.9 ps at FF
``make check-flat-timing``        PASS: func SS setup +8.1 ps, func FF hold +1.3 ps, shift SS
                                  setup +670.6 ps, shift FF hold +10.2 ps
``make handoff``                  written, 35 files, manifest at 0f63f02
================================  ===========================================================

Nothing failed or was skipped. The run took about four hours on this machine.
