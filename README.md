# abutilon-hiz

abutilon-hiz is the early depth-plane culling unit of a GPU raster back end, built in ASAP7 for
1.06 GHz (943 ps at SS, 0.63 V, 100 C). Each cycle it takes one coarse block of 32x16 pixels with
the triangle's depth plane, reads the stored depth planes of the block's eight screen tiles from an
eight-bank plane cache, and returns a reject, accept or ambiguous code for each of the 32 quads.
Blocks that miss in the cache wait in a 64-entry replay queue while their records are fetched. The
top level `hiz` carries the cache, the queues and an APB block; the tester tile `hiz_tile` is
hardened once and placed eight times. Release 1.1 adds ECO 1 to the top: COMPARE bit 2,
CULL_OFF, turns culling off.

![Routed top level with ECO 1, tiles as abstracts along the south edge](runs/hiz_eco1-routed.png)

## Status

Release 1.0 is **signed off** at commit 145944d (run record *Release 1.0*): SIGNOFF PASS under
the release bars for `hiz_tile` and `hiz`, every own check passing, and the hand-off written. On a
replaced machine, `make` rebuilt both levels from the committed files at d12723d, and
`signoff run --release` gave SIGNOFF PASS again for both with the release's figures, as did every
own check on the top (run record *ECO 1: drives, equivalence and the second build*).

Release 1.1 is release 1.0 with ECO 1 on the top: COMPARE bit 2, CULL_OFF, turns culling off
(specification, section Culling off). It is **not yet released**. At commit fadb193, `signoff
run signoff/hiz_eco1.toml --record` gave SIGNOFF PASS for `hiz_eco1` (30 checks; setup +3.9 ps,
hold +1.8 ps, 166.61 mW; 236 cells added, 172 removed, 2 resized, none moved, 958 nets
rerouted). On that layout the scan shift of every chain (chain 35 with 550 flops, chain 39 with
105), the four-state simulation of the patched RTL and the clock report (insertion 508.8 ps, skew
85.7 ps at SS) passed, and flat timing failed at func SS (below). That database comes from the second build
of the ECO stage, whose last two steps, the restore of the fixed wires and the timing session,
ran again outside make after a fault in the timing session had dropped the router's patches
(run record *ECO 1: drives, equivalence and the second build*).

What is open:

- A whole build of the fixed ECO stage by make, `signoff run signoff/hiz_eco1.toml --release`,
  the hand-off from the ECO'd top, and `make signoff` of release 1.1 from a clean checkout. They
  stand in `signoff/pending`.
- Flat timing over both levels on the ECO'd top misses setup at func SS by 5.2 ps, on a path
  from tile 0's `out_valid` through the new force into the cull counter, which the top's
  sign-off with the tile's views passes at +3.9 ps. Hold there passes at FF (+1.6 ps). It is a
  row in `signoff/pending`.
- The top's hold at FF is thin: +1.5 ps at sign-off for the release and +1.8 ps for the ECO'd
  top. The release's setup rests on the post-route ECO stage's fix by faster flavours (-12.65 ps
  to +9.91 ps); the ECO'd top's setup (+3.9 ps) also on two start cells made faster after routing.

`runs/table.rst` lists every run and links its record. Figures below come from the release run of
145944d and were given again by the sign-off runs of `hiz_tile` and `hiz` on the replaced
machine, unless a row names another run. `runs/signoff.csv` holds the figures of the release run.

## Targets and results

| Item | Target | Measured | Source |
|---|---|---|---|
| Core clock, tile | 943 ps at SS, setup and hold met at SS and FF | setup +6.4 ps (SS), hold +9.3 ps (FF), met in both modes at every corner, SIGNOFF PASS | sign-off, *Release 1.0* |
| Core clock, top | 943 ps at SS, setup and hold met at SS and FF | setup +10.9 ps (SS), hold +1.5 ps (FF), met in both modes at every corner, SIGNOFF PASS | sign-off, *Release 1.0* |
| Core clock, top with ECO 1 | as above | setup +3.9 ps (SS), hold +1.8 ps (FF), met in both modes at every corner, SIGNOFF PASS in a recording run at fadb193 | sign-off, *ECO 1: drives, equivalence and the second build* |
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
| `make ci` | The test command, run by `.ci/run`: bench, mutants and lock at both levels, the bench of ECO 1 on the patched copy, the tile's flow through global placement with its early sign-off and floorplan check, the top's early sign-off on its synthesized netlist, and the four-state simulation |
| `make tile`, `make top` | Each level of release 1.0 from synthesis to GDS and its views, post-route ECO included; the top reads the tile's views from `build/hiz_tile/views`, so it builds the tile first |
| `make eco1` | ECO 1 on the release's routed top: the patch in `eco/` applied to a copy, its synthesis, the change on the routed database, fill, extraction, GDS and the top's views |
| `make signoff` | Both levels and ECO 1 to GDS, the `signoff` command on `hiz_tile`, `hiz` and `hiz_eco1` under the release bars, every own check and the hand-off folder, listing each step that fails |
| `make handoff` | The hand-off folder `build/handoff/` from the tile and the ECO'd top |
| `make checks`, `make eco1-checks` | The project's own checks on the routed netlists: four-state simulation, Vt report, clock insertion and skew over both levels, flat timing, and for the ECO'd top also the scan shift of every chain. They read the sign-off runs' layouts, so they follow `make signoff` |
| `make top-scan-shift` | Shift simulation of every chain of the release's routed top, through the tile copies |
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
| `rtl/` | SystemVerilog of both levels at release 1.0, one module per file |
| `tb/` | Testbench and reference model at release 1.0 |
| `eco/` | ECO 1's patch to the RTL, the bench and the reference model |
| `model/` | Murphi models of the replay and fill protocol |
| `constraints/` | SDC by level and mode (func, shift) |
| `flow/` | ORFS synthesis settings and the project's own Tcl stages, the post-route ECO and ECO 1 included |
| `signoff/` | Sign-off configuration and locked limits of `hiz_tile`, `hiz` and `hiz_eco1` |
| `views/` | The tile's LEF and Liberty views, for CI and the top's early sign-off |
| `macros/` | The project's model of the kit's 64x64 register file |
| `doc/` | Specification, interface, floorplan, integration notes, review and verification plan |
| `runs/` | Run table, run records and layout pictures |
| `tests/`, `scripts/`, `mk/` | The project's own checks and their bad inputs, and the ECO's netlist compare |
| `designs/`, `design.json` | File lists and settings of each level for synthesis and sign-off |
| `sim/` | Simulation model of the clock gate for gate-level runs |
| `.ci/` | The CI entry point |
