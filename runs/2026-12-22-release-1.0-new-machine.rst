Release 1.0 rebuilt on a new machine
====================================

The build machine was replaced, and its build folder went with it. We ran ``make signoff`` once
more, from a clean checkout of 9137b65 on the new machine, with an empty build folder and the
locked limits beside the checkout. 9137b65 differs from the release commit 145944d only in
``runs/table.rst``, so every file that a stage reads is the release commit's. Unlike the release
run (run record *Release 1.0*), no commit came in while it ran. It took just under four hours,
with the stages at 4 threads and detailed routing at 8, and ended with
``make signoff: every step passed``.

Every figure below equals the release run's, to the last digit printed, at both levels.

::

   SIGNOFF PASS hiz_tile: 29 passed; not applicable: frozen, macros, antenna, levels, faults
   SIGNOFF PASS hiz: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   figures: ... synth_cells=13189 die_area_um2=91455 cell_area_um2=3552 wire_length_um=4.8682e+05
            power_mw=166.53 setup_slack_ns=0.010912 hold_slack_ns=0.001472
   handoff_manifest: 30 files, commit 9137b6542427, working tree clean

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
==================================  ========================  ========================

The tile's committed views equal the rebuilt ones (``rebuilt``, 4 of 4). The own checks gave
the release run's figures: scan shift through 4 tile chains and 40 top chains, with both broken
copies rejected; four-state; insertion 506.8 ps and skew 84.6, 66.4 and 59.9 ps at SS, TT and FF,
port registers within 20.1 ps (SS) and 22.3 ps (FF); flat timing func SS setup +8.1 ps, func FF
hold +1.3 ps, shift SS setup +670.6 ps, shift FF hold +10.2 ps.

TT view read back
-----------------

The hand-off read-back now reads the top's TT view too (7b7bbb8). Run on this run's hand-off
folder, it times every pin at TT as at SS and FF:

::

   64 of 64 bits timed, latest 507.5 ps (res_code[40]), earliest 458.3 ps (res_code[62])
   setup on 114 of 114 bits, margin -212.9 to -146.7 ps (worst u_hiz/blk_plane[80])
   hold on 114 of 114 bits, margin 187.5 to 250.2 ps (worst u_hiz/blk_plane[1])
   handoff_read: PASS (TT, build/handoff/hiz/hiz_tt.lib)

Two leakage figures at the top
------------------------------

The top's leakage at TT after recovery reads 24.45 uW in the ECO report and 23.64 uW in ``make
check-vt``, on the same 22,153 cells. The ECO stage computes it with the functional SDC loaded,
and ``check-vt`` with the cells' Liberty alone. The tile's two figures agree (3.88 uW). We did not
trace the difference further. The README quotes the ECO report's figures, since they give the
before and after under the same conditions.

Not checked
-----------

- Only one build was made on the new machine. It repeats the release run's figures, but its
  databases were not compared file by file with the old machine's, which are gone.
- Hold at FF at the top stays at +1.5 ps, the thinnest margin of the release.
