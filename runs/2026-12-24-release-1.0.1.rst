Release 1.0.1
=============

Release 1.0.1 is release 1.0 with two repairs: the APB block's resend after a reset no longer
waits behind requests from software, and make's Vt check fails a level that misses the shares.
The top was laid out again by ``make`` from synthesis. The tile is unchanged, and its rebuilt
views equal the committed ones byte for byte.

Resend starved by counter reads
-------------------------------

The APB block launched the resend after a core reset, or the defaults after an APB reset, only in
a cycle in which no access launched a request of its own. A counter read issued back to back is in
its setup phase, or waits in its access phase, in the first cycle in which the handshake is idle
again, so a stream of such reads took every idle cycle. The configuration never reached the core,
STATUS bit 1 stayed set and ``blk_ready`` stayed low for as long as the reads went on. Writes of
1 to COMMAND went ahead of the resend in the same way.

The resend now rides in the first request raised once it is due: alone at an idle handshake, or
as the configuration bit beside the invalidation or snapshot of the access that raises the
request. The core already handled a word with the configuration bit beside another, so only
``hiz_apb_regs`` changed (8047160). A read that carries the resend keeps the 3 or 4 wait states
of an idle handshake, and a read that starts just after a resend launched alone waits for its
round trip, within the table's 10 for a busy handshake.

The new bench run ``resend_reads`` holds counter reads back to back across power-ups in both
orders, core resets of 2 to 41 cycles at random phases, idle and with hit traffic, writes around
short resets, and an APB reset alone. Before the change it failed:

::

   ERROR at 664.576 ns, core cycle 704: power-up, rst_core_n released first: blk_ready still low
   299 cycles after the core reset rose and 41 after the walk ended, with counter reads back to back
   ERROR at 12630.720 ns, core cycle 13380: block 89d9d9 tag 46f0 accepted at cycle 13371: codes
   0200002000aaaa0a, expected 02a9552000aaaa0a (compare 0, clear depth ffffff)

After it, the whole bench passes at 18 and at 9 evaluators, and ``resend_reads`` passes with
seeds 1 to 8 at both sizes. The most wait states of a counter read that met a due resend were 8
on both builds.

The first mutation run on the changed RTL left one control mutant alive: the request word's
configuration bit stuck at 1, which makes every snapshot and invalidation apply a configuration.
The ``counters`` run now also holds ``blk_ready`` to the slot grid, and hits offered every cycle
to the full rate, while counter reads go on with nothing pending (3d0ae6e). The mutant fails
there at once, and the mutation check then gave 30 of 30 and 20 of 20, with lines 428 of 428 and
branches 147 of 147.

Vt check
--------

``make check-vt`` only recorded a missed share unless ``VT_ENFORCE=1`` was given, and nothing but
the bad-input case gave it, so ``make signoff``, the routed checks and the hand-off would have
passed a level with every cell SLVT. The check now fails by default, and ``VT_ENFORCE=0`` records
only (7f6866b). ``make check-vt-bad`` runs the all-SLVT tile through the same make target:

::

   vt_report hiz_tile slvt_share_pct 81.09 max=35 missed
   vt_report hiz_tile rvt_share_pct 0.00 min=30 missed
   check-vt rejects an all-SLVT tile

Layout
------

We laid the top out again rather than patching the routed release. The machine had been replaced,
so the release's databases had to be rebuilt in any case, and the repair is a few gates of launch
logic that a new run closes with the flow's own margins. ECO 1's stage (commit 7499073) works on
release 1.0's database, so it leaves the build with its patch and scripts.

The top built from synthesis to GDS in about 95 minutes at the pinned thread counts. Synthesis
gave 13,182 cells (release 1.0: 13,189). Global route met setup in function at +2.62 ps with
placement parasitics, and detailed routing ended with no violation. The post-route ECO stage
needed no setup fix and recovered leakage by 4,003 flavour swaps:

::

                                         before       after
   setup SS, function (ps)                11.10       11.10
   hold FF, scan enable free (ps)          5.43        7.69
   SLVT share (%)                           8.0         3.6
   RVT share (%)                           52.1        70.1
   leakage TT, std cells (uW)            48.963      25.317

Adding the bench run to ``design.json`` and ``designs/hiz_tile.json`` changed an input of both
levels' synthesis stamps, since the bench list sits in the same file as the RTL list. ``make``
therefore built the tile once more, which wrote the same views again. The top's databases in this
checkout were built before that change, so a clean clone of 3d0ae6e built the top again from
synthesis with the committed tile views. Its DEF, netlists, Liberty
views, abstract and chain report equal this checkout's byte for byte, and its GDS and SPEF differ
only in the time stamps they carry. The clone's build folder of the top, with stamps of the
current inputs, then took the place of this checkout's for the hand-off.

Sign-off
--------

Release 1.0.1 is signed off at 727f65e, whose build and sign-off inputs equal those of 3d0ae6e.
A first ``signoff run --release`` of the new top passed every check but ``record``, whose figures
still held release 1.0's (276 excepted endpoints against 277). The first recording run ran while
the tile's sign-off emptied its own folder, so it failed ``levels`` and counted the tiles' power
as nothing (131.5 mW). Its figures were discarded, a second recording run wrote the new figures
with SIGNOFF PASS, and the release run followed. Both read this checkout's top database, whose
DEF and netlists the clean clone's build matched.

The release run's figures against release 1.0's (run record *Release 1.0*):

======================================  ===============  ===============
Figure (top, sign-off)                  Release 1.0      Release 1.0.1
======================================  ===============  ===============
Setup, func SS (ps)                     +10.9            +9.7
Hold, func FF (ps)                      +1.5             +8.0
Cells after synthesis                   13,189           13,182
Cells placed                            22,153           22,232
Wire length (um)                        486,825          488,004
Power at TT, workload (mW)              166.53           166.63
Leakage at TT, std cells (uW)           24.45            25.32
SLVT, LVT, RVT (%)                      3.3, 26.5, 70.2  3.6, 26.3, 70.1
Static IR drop, VDD and VSS (%)         1.39, 1.53       1.39, 1.53
Clock slew at TT, worst (ps)            40.1             34.2
======================================  ===============  ===============

The tile's release run at 3d0ae6e, on the rebuilt tile and with the bench's new runs, gave its
release 1.0 figures again: setup +6.4 ps, hold +9.3 ps and 4.39 mW.

Own checks
----------

Every own check passes on the routed netlists:

- ``make top-scan-shift``: all 40 chains shift, with release 1.0's lengths (chain 35 548 flops,
  chain 39 103), and ``make top-scan-shift-broken`` rejects chains 21 and 33 cut.
- ``make check-four-state``: 500 core and 92 APB cycles, 12 results and 33 fills, no unknown.
- ``make check-clocks``: insertion 508.9 ps, skew 80.9 ps at SS (55.0 at TT, 43.9 at FF), port
  registers within 16.9 ps of their mean at SS and 14.3 ps at FF.
- ``make check-flat-timing``: func SS setup +2.2 ps (``fill_data[215]`` into the fill buffer),
  func FF hold +8.0 ps, shift SS setup +684.2 ps, shift FF hold +12.9 ps.
- ``make check-vt``: hiz_tile 0.0% SLVT and 90.5% RVT, hiz 3.6% and 70.1%.
- ``make check-vt-bad``, as above.

Flat timing's setup at func SS, +2.2 ps on a fill port path, is the thinnest figure of the
release. Sign-off's worst setup at func SS is +9.7 ps. Release 1.0's flat timing gave +8.1 ps.

Hand-off
--------

``make handoff`` wrote the folder from the top and the tile at edf29c0, which adds only documents
and the layout picture to 727f65e, with a clean working tree and the manifest naming release
1.0.1. ``make handoff-read`` read the top's views at SS, TT and FF with every output arc and
every ``blk_plane`` check present, and ``make handoff-read-bad`` rejected the slow view without
its ``res_code`` arcs:

::

   SS  clk_core to res_code 606.4 to 695.9 ps, setup at blk_plane -224.5 to -112.6 ps,
       hold 171.8 to 285.8 ps
   FF  clk_core to res_code 367.1 to 408.6 ps, setup at blk_plane -192.7 to -143.9 ps,
       hold 175.5 to 222.4 ps

What was not run
----------------

``make signoff`` did not run end to end from a clean checkout of 727f65e. The levels were built
by ``make`` in this checkout and the top once more in a clean clone, and each step of ``make
signoff`` then ran on its own.
