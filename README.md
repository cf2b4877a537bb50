# abutilon-hiz

abutilon-hiz is the early depth-plane culling unit of a GPU raster back end, built in ASAP7 for
1.06 GHz (943 ps at SS, 0.63 V, 100 C). Each cycle it takes one coarse block of 32x16 pixels with
the triangle's depth plane, reads the stored depth planes of the block's eight screen tiles from an
eight-bank plane cache, and returns a reject, accept or ambiguous code for each of the 32 quads.
Blocks that miss in the cache wait in a 64-entry replay queue while their records are fetched. The
top level `hiz` carries the cache, the queues and an APB block; the tester tile `hiz_tile` is
hardened once and placed eight times.

![Routed top level, tiles as abstracts along the south edge](runs/hiz-routed.png)

## Status

Release 1.0 is **signed off** at commit 145944d. A clean checkout rebuilt both levels from RTL to
GDS, post-route ECO included, and `make signoff` ran the sign-off command under the release bars
at both levels, every check of our own and the hand-off (run record *Release 1.0*). Both levels
give **SIGNOFF PASS**, and every own check passes, flat timing over both levels included. A
second clean checkout built the same databases, netlists, views and parasitics at every stage of
both levels, and GDS files that differ only in their dates (run record *Repeatable flow*).
On a new build machine, `make signoff` from a clean checkout of 9137b65, whose build inputs are
those of 145944d, passed every step again and gave every figure of the release run (run record
*Release 1.0 rebuilt on a new machine*). On the next new machine, `make signoff` of ad890f9, with
the same build inputs and stopped and started again at 7a48381 as its run record says, once more
passed every step with every figure of the release run (run record *Release 1.0 rebuilt again on
a new machine*). Since then, the ECO stage has changed four times. 54ce443 routed every signal
net again once a cell was resized, c7e01cc and 9c58ec3 route the changed cells' nets alone and run the stage again
without sizing where routed sizing fails, bf22bee fixes every other net for the router, and
32b97c3 adds a larger drive to the setup fix and puts back the wires that global routing takes
off nets that the stage does not route again. At the release's thresholds no cell changes size
and the router does not run. `make signoff` from a clean checkout of 0f63f02, which holds the
first three changes, passed every step, and both levels came out with the release's netlists,
DEF and parasitics (run record *Release 1.0 rebuilt with the changed ECO stage*). The stage of
32b97c3 wrote the same files again from that build's routed databases (run record *ECO stage: a
larger drive, and wires that global routing took off*).
`signoff/pending` is empty.

RTL freeze stands from commit 59ddc2e: an RTL change needs a reason from a report, a review or a
failing test, named in its commit.

What is closed:

- Specification, interface, floorplan and integration notes, and the review table (`doc/`). Both
  outlines are fixed at their RTL freeze figures, 36.828 x 73.44 um for the tile and
  427.68 x 213.84 um for the top, within the die_area_um2 goals of 2,705 and 91,456 um2.
- The replay and fill protocol, model-checked in Murphi before its RTL (`make model`).
- The whole RTL of both levels and a self-checking testbench with a bit-exact reference model.
  The release bars are met at both levels: lines and branches at 100% and the mutant bars. One
  control mutant of the tile, a lost reset of `offset_valid`, survives the top's bench, since
  nothing at the top's ports can show it. The tile's own bench catches it in its `reset_pulses`
  run, which a release does not count (*Verification*, section Mutants and coverage).
- A repeatable flow at both levels: synthesis sorted after splitnets, the top's leaf balancing in
  a fixed order, and a mirroring pass of our own in place of OpenROAD's `optimize_mirroring`
  (run record *Repeatable flow*).
- The top's clock tree with its leaf buffers moved to their sinks, which takes the worst clock pin
  slew at TT from 71.2 ps to 40.1 ps, under the 60 ps limit (run record *Release 1.0*).
- Hold repair at the top with each chain re-walked by clock leaf after the tree, the kit's two
  smaller delay cells, the setup repair's margin kept at each buffer's loads, and hold buffers
  that routing made late taken out before global route's setup repair: 2,456 hold buffers,
  against 5,881 in the third route (run record *hiz: hold buffers by class*).
- The post-route ECO stage at both levels: a setup fix by faster flavours and then a larger
  drive where the routed block misses setup, then Vt and power recovery that keeps the cells on
  the paths into the tiles and SRAMs at their routed flavour. Leakage at TT falls by 80% in the
  tile and 41% at the top (run record *Vt and power recovery at both levels*). Where a cell
  changes size, its nets alone are routed again, with every other net fixed for the router and
  written back exactly, each router pass in a session of its own, and fixed nets within 1 um of
  a violation freed for the next pass. Wires that the global router takes off other nets are put
  back before the detailed router runs. Paths that the new wires take below a floor get faster
  flavours, or slower ones for hold. Where routed sizing fails the stage or saves too little,
  the stage runs again without it. Forced on copies of the routed databases, sizing of 272 cells
  in the tile and a larger drive on six cells at the top, which closed the top's -12.65 ps alone,
  each routed clean and passed the stage, and the tile's database gave SIGNOFF PASS (run records
  *ECO stage: every other net fixed for the router* and *ECO stage: a larger drive, and wires
  that global routing took off*).
- The committed tile views, held by sign-off to the ones rebuilt from the routed tile.
- The hand-off folder (`make handoff`), with its read-back of the top's abstract and its SS, TT
  and FF views as an integrator would read them.

What is open: nothing under the release bars. The limits of the command's figures and the two
locked figures that differ from the requirements are below the table. Two margins are thin. Hold
at FF at the top is +1.5 ps at sign-off and +1.3 ps in flat timing over both levels. The top's
routed setup depends on the ECO stage's setup fix, which took it from -12.65 ps to +9.91 ps on two
endpoints by faster flavours. The larger drive has passed the stage in one trial at the top and
has not been through sign-off, and the fix adds no buffer. Sizing itself saves only 0.34% of the
tile's leakage after the Vt swaps and 0.10% of the top's, and the flavours that hold the floors
after routing cost more than that: the tile's forced trial leaked 3.932 uW against 3.881 uW with
the Vt swaps alone. The build therefore keeps the Vt swaps alone at both levels. The top's routed
sizing fell 0.37 ps short of its hold floor in a trial whose router, as we found later, could
also route nets that the global router had left without wires. It has not been tried again with
those wires put back, and no routed-sizing database of the top has been through sign-off.

Figures come from the release run of 145944d unless a row names another run. `runs/table.rst`
lists every run. `runs/signoff.csv` holds the figures of the release run, written by recording
runs of their own, since the command refuses `--release` with `--record`.

## Targets and results

| Item | Target | Measured | Source |
|---|---|---|---|
| Core clock, tile | 943 ps at SS, setup and hold met at SS and FF | setup +6.4 ps (SS), hold +9.3 ps (FF), met in both modes at every corner, SIGNOFF PASS | sign-off, *Release 1.0* |
| Core clock, top | 943 ps at SS, setup and hold met at SS and FF | setup +10.9 ps (SS), hold +1.5 ps (FF), met in both modes at every corner, SIGNOFF PASS | sign-off, *Release 1.0* |
| Clock slew | at most 60 ps at TT at every register clock pin (sign-off) | met at both levels; top at most 40.1 ps | sign-off `clocks` |
| Throughput on hits | 1 block per cycle | 1.0 (0.5 at nine evaluators) | bench `workload`; *Nine evaluators* |
| Hit latency | at most 12 cycles | 10 cycles by the pipeline; the bound is asserted in every bench run | specification, section Lookup pipeline; bench |
| Tile size | about 24,000 cells (estimate) | 12,461 after synthesis, 12,103 routed | sign-off `size`, ECO report |
| Top size (own logic) | about 16,000 cells (estimate) | 13,189 after synthesis, 22,153 routed | sign-off `size`, ECO report |
| Tile outline | 1:2, 58% at start | 36.83 x 73.44 um (2,704.6 um2, goal at most 2,705), 58.15% | `make check-floorplan` |
| Top outline | 2:1, 53% at start, channels at most 12 um | 427.68 x 213.84 um (91,455 um2, goal at most 91,456), 52.6%, channels 10.26 um | `make top-check-floorplan` on the third route; the outline is fixed |
| Clock insertion and skew | at most 595 ps, 100 ps over both levels | 506.8 ps; skew 84.6 ps (SS), 66.4 ps (TT), 59.9 ps (FF); each tile copy's own tree 179.6 to 181.3 ps with 17.9 ps of skew (SS) | `make check-clocks` |
| Port registers | within 25 ps of their mean at SS and FF | 20.1 ps (SS), 22.3 ps (FF); sign-off's port skew items pass | as above |
| Vt mix, tile | SLVT at most 35%, RVT at least 30%, after recovery | SLVT 0.0%, LVT 9.5%, RVT 90.5%; leakage 3.88 uW at TT, from 19.39 uW before recovery | `make check-vt`, ECO report |
| Vt mix, top | as above | SLVT 3.3%, LVT 26.5%, RVT 70.2%; leakage 24.45 uW at TT, from 41.37 uW before recovery, in the ECO report (`make check-vt` reads 23.64 uW after recovery, without the tile and SRAM views, whose outputs set the input states that the cells' leakage depends on) | as above |
| Static IR drop | at most 3%: 1.0% tile, 2.0% top | tile 0.27%; top 1.39% (VDD), 1.53% (VSS) | sign-off `ir` |
| Power | (recorded) | tile 4.39 mW; top 166.5 mW with the eight tiles and eleven SRAMs (estimate, counting the SRAMs both by their views, 44.2 mW, and at the stated 70 mW), workload at TT | sign-off `power`, *hiz: power by part* |
| Scan shift | every chain shifts | tile: 4 chains; top: 40 chains through the tile copies | `make tile-scan-shift`, `make top-scan-shift` |
| Four-state | no control output unknown after reset | passes | `make check-four-state` |
| Flat timing | met in every mode at SS and FF | met: setup +8.1 ps (func SS), hold +1.3 ps (func FF); shift setup +670.6 ps (SS), hold +10.2 ps (FF) | `make check-flat-timing` |

Three limits of the `signoff` command's figures apply. Its DRC deck runs on 190 of the top's 946
windows, chosen by the command. Timing and power that touch the SRAMs rest on their typical-only
Liberty views, so those figures are estimates. Its power figure counts each SRAM twice, once by
its Liberty view and once at the stated 8 mW or 2 mW that the IR-drop analysis assumes.

Two figures in `signoff/*.limits.toml` differ from the requirements. The size limits, 48,000 cells
for the tile and 32,000 for the top, are twice the requirements' estimates of 24,000 and 16,000;
both levels stay far below them, so nothing fails under them. The SRAM power of 8 mW and 2 mW is
added to what each SRAM's Liberty view already states, so the power figure holds each SRAM twice,
as above.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The test command, run by `.ci/run`: bench, mutants and lock at both levels, the tile's flow through global placement with its early sign-off and floorplan check, the top's early sign-off on its synthesized netlist, and the four-state simulation |
| `make tile`, `make top` | Each level from synthesis to GDS and its views, post-route ECO included; the top reads the tile's views from `build/hiz_tile/views`, so it builds the tile first |
| `make signoff` | Both levels to GDS, the `signoff` command on each under the release bars, every own check and the hand-off folder, listing each step that fails (about four hours) |
| `make handoff` | The hand-off folder `build/handoff/` from the signed-off databases |
| `make checks` | The project's own checks on the routed netlists: four-state simulation, Vt report, clock insertion and skew over both levels, flat timing. They read the sign-off runs' layouts, so they follow `make signoff` |
| `make top-scan-shift` | Shift simulation of every chain of the routed top, through the tile copies, after `make top` |
| `make check-floorplan` | The tile's floorplan check on its placed database |
| `make model` | The replay protocol's Murphi models (outside CI) |
| `make evaluators-9` | The tile synthesized and the bench run with nine evaluators |
| `make committed-views` | Copies the rebuilt tile views into `views/` |

Stages run at 4 threads and detailed routing at 8. The flow repeats exactly only at these counts.
The project needs these installed tools: the machine's `signoff` command (the project's
sign-off; only SIGNOFF PASS counts), OpenROAD-flow-scripts with OpenROAD and Yosys, Verilator,
Icarus Verilog, KLayout and rumur. `.ci/run` installs rumur and xvfb from Debian's packages, which
needs root.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file |
| `tb/` | Testbench and reference model |
| `model/` | Murphi models of the replay and fill protocol |
| `constraints/` | SDC by level and mode (func, shift) |
| `flow/` | ORFS synthesis settings and the project's own Tcl stages, ECO included |
| `signoff/` | Sign-off configuration and locked limits |
| `views/` | The tile's LEF and Liberty views, for CI and the top's early sign-off |
| `macros/` | The project's model of the kit's 64x64 register file |
| `doc/` | Specification, interface, floorplan, integration notes, review and verification plan |
| `runs/` | Run table, run records and layout pictures |
| `tests/`, `scripts/`, `mk/` | The project's own checks and their bad inputs |
| `designs/`, `design.json` | File lists and settings of each level for synthesis and sign-off |
| `sim/` | Simulation model of the clock gate for gate-level runs |
| `.ci/` | The CI entry point |
