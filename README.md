# Syndrome predecoder

The predecoder sits in the readout controller of a surface-code quantum
computer of about 100 logical qubits at code distance 25. Every round it
takes the syndrome rows of 65,536 checks from eight readout streams, pairs
the defects that can be explained locally (time-like pairs, pairs within a
row and pairs with the row above), and sends one event word a row to the
main decoder. It is built in ASAP7 at 1.06 GHz and at 1.25 GHz as two levels: the tile
`predecoder_tile`, which serves one band of 64 rows by 128 checks and is
hardened once and placed eight times, and the top `predecoder`, which holds
the tiles, 16 ring-buffer SRAM macros and the shared logic.

![Top level of the 1.25 GHz grade, routed](doc/figures/predecoder_1250.png)

The design is described in [doc/specification.rst](doc/specification.rst),
its ports and registers in [doc/interface.rst](doc/interface.rst), the
review of the plan in [doc/design_review.rst](doc/design_review.rst), the
ECO of release 1.1 in [doc/eco.rst](doc/eco.rst), and the hand-off views,
with the drop map of every tile instance, in
[doc/integration.rst](doc/integration.rst).

## Status

The block comes in two speed grades of the same function, each signed off
at both levels by the sign-off command.

| Grade | Release | Commit | Levels | Record |
|---|---|---|---|---|
| 1.25 GHz (0.800 ns), spare cells | 1.4 | b30e6dc | `predecoder_tile_1250`, `predecoder_1250` | [runs/release-1.4.rst](runs/release-1.4.rst), [runs/spares-1.4.rst](runs/spares-1.4.rst) |
| 1.25 GHz (0.800 ns), early row clock | 1.3 | b513f26 | `predecoder_tile_1250`, `predecoder_1250` | [runs/release-1.3.rst](runs/release-1.3.rst), [runs/recovery-1.3.rst](runs/recovery-1.3.rst) |
| 1.25 GHz (0.800 ns) | 1.2 | 02fd711 | `predecoder_tile_1250`, `predecoder_1250` | [runs/release-1.2.rst](runs/release-1.2.rst), [runs/grade-1250.rst](runs/grade-1250.rst) |
| 1.06 GHz (0.943 ns), overflow counts | 1.1 | 0392273 | `predecoder_tile`, `predecoder_eco` | [runs/release-1.1.rst](runs/release-1.1.rst) |
| 1.06 GHz (0.943 ns) | 1.0 | 9820e33 | `predecoder_tile`, `predecoder` | [runs/release-1.0.rst](runs/release-1.0.rst) |

Each release is named by its commit, and each is still built by `make
signoff` at that commit. Release 1.1 added a 16-bit saturating count of
the overflowed event words of each band, `OVERFLOW_COUNT` at `0x008` to
`0x00F`, as an ECO on the routed 1.0 top ([runs/eco-1.1.rst](runs/eco-1.1.rst)).
Release 1.2 added the 1.25 GHz grade: the function of release 1.1 with
`clk` at 0.800 ns, a new implementation of both levels from the same
sources that keeps the outlines, pin shapes and pin order of the 1.06 GHz
layouts, so it drops in for them (Specification, Speed grade at 1.25 GHz).
Release 1.3 laid the grade's top out anew with its row registers clocked
ahead of the others, which took its hold cells from 3,999 to 552.

Release 1.4 lays out both grade levels anew from the same sources, limits
and outlines, with spare cells in their base layers, so that a fix of a
few gates and flops can be made in metal alone (Specification, Speed grade
at 1.25 GHz, Spare cells; review rows P1 to P8). Each level holds 28
clusters of 13 cells (two scan flops, NAND2, NOR2 and inverter pairs,
AO21, OA21, XOR2, a BUFx6f and a tie cell), inputs tied low, outputs open,
flops on the clock tree and out of the scan chains. The metal stage
(`make metal-top-1250` or `metal-tile-1250` with a patch file) reconnects
named spares, routes only the touched nets and writes the GDS; its trial
is in [runs/metal-trial.rst](runs/metal-trial.rst), and the hand-off set
of the grade carries the list of every spare. The same release brings the
grade's macro clock slew from 206 ps to at most 61 ps at SS, finds why the
flow read the event outputs 26 ps worse than sign-off and corrects it, and
signs the 1.06 GHz tile off and hands it off at port budgets re-derived
from both 1.06 GHz tops, with its released layouts unchanged
([runs/budgets-1.06.rst](runs/budgets-1.06.rst)).

| Size, cells as placed | Tile | Top's own | All levels |
|---|---|---|---|
| without the spares | 22,076 | 25,778 | 202,386 |
| with the spares | 22,440 | 26,142 | 205,662 |

The spares never count toward the design's size: the requirements' estimate
of about 218,000 cells is compared with the figure without them.

On commit b30e6dc, from a clean checkout beside the locked limits and an
empty build folder, `make signoff SIGNOFF_FLAGS=--record` rebuilt every
level. The 1.06 GHz tile, the 1.0 top, the ECO'd top and the grade's tile
gave SIGNOFF PASS, and every own check passed. Of the 38 steps only the
grade top's sign-off failed, on its planted faults alone, because the disk filled while
the command copied the project for them, and the same step run again gave
SIGNOFF PASS (31 checks, `frozen` and the goals passing). The 1.06 GHz
layouts are byte for byte those of the earlier releases. `make handoff`
and `make handoff-1250` then built both hand-off sets, and `--release`
runs of both grade levels gave SIGNOFF PASS. The record is
[runs/release-1.4.rst](runs/release-1.4.rst). The grade's figures below
come from its recorded whole runs, `signoff-5` (tile) and `signoff-full-8`
(top), and from its own checks on those layouts. The layouts of release
1.3's grade are still built at b513f26, and those of 1.2 at 02fd711.

What stays open, or rests on estimates:

- Power and IR drop are estimates. The ring-buffer macros have a typical
  timing view only, and the kit's macro model is a stub, so the bench
  uses its own model. Each macro counts at its Liberty power plus the
  specification's 4 mW (4.72 mW in the grade).
- The design has fewer cells as placed than the requirements' estimate of
  about 218,000: 197,726 at 1.06 GHz and 202,386 in the grade without the
  spares. No logic was added to reach a size.
- The spares of five tile clusters (0, 1, 5, 12 and 19) hang on the gated
  clocks of the tail store, so a fix that needs a plain register must take
  one from another cluster, up to 26.5 um from the register (review P1).
  At the top the two west clusters carry `reg_clk` flops, so 27 `clk`
  registers of the register port's core side are 40.1 to 63.6 um from a
  `clk` spare flop (P2). Both are for the next layout, which seeds a
  cluster's flops ahead of the clock gate and by clock domain.
- A spare stage costs about 25 ps at SS with its detour, so the event
  count's cone can take none and the claim loop's one (P4). DRC samples
  windows, and 10 tile and 4 top clusters lay in none of the release's
  (P6); the router's own check covers the whole die.
- Mutants that survive: 1 of 30 and 1 of 20 at each top, 1 of 30 at each
  tile, and at a release 1 of 20 more at the tile (both grades), whose own
  bench does not count there. The RTL freeze record and the record of the
  release bars argue why no legal stimulus at the ports shows each one.
- The 1.1 ECO moved the clock of the 1.0 registers of the top by up to
  5.8 ps, which no check of the sign-off command compares.
- Two row groups lead the mean by only about 9 ps at FF, since the trim can
  only add delay (review K2), and 72 hold cells sit on scan paths (K5).
- The flow still reads the event outputs 3 to 5 ps worse than sign-off,
  from its extractor's 7.3% more capacitance (K8).
- Hold at FF has the least margin: +8.4 ps at the grade's top and +7.7 ps
  in its tile (1.06 GHz: +7.4 and +9.1 ps).
- The kit has no antenna rules, so antennas are not checked.

## Targets and results

### 1.25 GHz grade (release 1.4)

| Target of the specification | Limit | Measured | Run |
|---|---|---|---|
| Core clock `clk` | 1.25 GHz (0.800 ns) | setup slack +55.7 ps (tile), +54.1 ps (top), SS with 5% OCV | `signoff-5`, `signoff-full-8` |
| Hold at SS and FF | 8 ps uncertainty | +7.7 ps (tile), +8.4 ps (top), both at FF | `signoff-5`, `signoff-full-8` |
| Flat timing across the levels | no negative slack | setup +42.4 ps, hold +9.6 ps | `make flat-timing-1250` |
| Port budgets | 420 ps in, 470 ps out, 4.5 ns register port | met; stream valid +54.1 ps setup | `signoff-full-8` |
| Port registers near the mean | 40 ps | 34.0 ps; the row registers are clocked apart on purpose, 15.1 to 36.0 ps ahead at SS (project bound 5 to 45 ps) | `signoff-full-8`, `make check-row-lead-1250` |
| Macro clock pins | slew at most 100 ps at SS, ahead of the registers | 43 to 61 ps at SS; 27.3 to 43.8 ps ahead of the mean at SS, 16.8 to 32.2 ps at FF | `make check-row-lead-1250` |
| Drop-in | outline, pins and pin order of the 1.06 GHz levels | `frozen` passes at both levels | `signoff-5`, `signoff-full-8` |
| Throughput | one row a cycle in every tile | 1 row a cycle | `signoff-full-8` |
| Latency, syndrome in to event out | at most 13 cycles | 9 cycles | `signoff-full-8` |
| Tile utilization | 62% | 62% at the floorplan, 67.7% placed with the spares | `make check-floorplan-tile-1250`, `signoff-5` |
| Top channels | at most 10 um | 9.90 um widest | `make check-channels-1250` |
| Outlines | tile at most 5,900 um2, top at most 96,000 um2 | 5,870 um2 and 95,308 um2 | `signoff-5`, `signoff-full-8` |
| SLVT share | at most 32% of cells | 5.3% of all levels' cells (tile 4.4%, top 11.1%) | `make check-vt-1250` |
| Skew within the tile | 80 ps | 15.8 ps | `make check-skew-1250` |
| Skew across the hierarchy | 100 ps | 75.4 ps at SS over registers, 84.6 ps with the macros, early rows and spare flops counted | `make check-skew-1250` |
| Tile budgets against the top's part | each part within its budget | 10 of 10 groups, least margin +3.4 ps | `make check-budgets-1250` |
| Static IR drop at 1.25 times virus power, every instance | 3% per rail | 1.27% worst (band 7, VDD) | `make ir-instances-1250` |
| IR drop of each level at virus power | 0.4% tile, 2.0% top | 0.25% (tile), 1.45% (top) | `signoff-5`, `signoff-full-8` |
| Power at `workload` and `peak` | none | 13.47 and 14.94 mW a tile, 262.3 and 273.5 mW in all (estimates), of which the spares 0.64 mW | `signoff-5`, `signoff-full-8`, `make power-breakdown-1250` |
| Leakage | none | 0.026 mW a tile, 2.11 mW in all | `signoff-5`, `signoff-full-8` |
| Spare cells | 1% to 2% of each level's cells, every register within 20 um (tile) and 40 um (top) of a complete cluster | 364 a level, 1.62% (tile) and 1.39% (top); worst 17.1 and 34.6 um; every input tied, every output open | `make check-spares-1250` |
| Size | about 218,000 cells as placed | 202,386 without the spares (22,076 a tile, 25,778 of the top's own) | `make check-vt-1250`, `make check-spares-1250` |
| BIST on the final netlist | passes | `bist_pass` and `bist_fault` pass at both levels | `signoff-5`, `signoff-full-8` |
| Scan | every flop on a chain | 8 chains a tile (775 or 776), 65 at the top (811 to 828, and 83); the 56 spare flops of each level out of the chains | `make scan-shift-tile-1250 scan-shift-1250` |
| Four-state reset check | no control output unknown after reset | 0 errors | `make xcheck-1250` |
| Coverage and mutants | 90%; 85% and 70% | 100% of lines and branches; 29 of 30 and 19 of 20 at the top, 29 of 30 at the tile | `signoff-full-8`, `signoff-5` |
| Planted faults of the reviews | each caught | 12 of 12 at the top, 5 of 5 at the tile | `signoff-full-8`, `signoff-5` |
| Equivalence | proved | the tile's placed netlist; `equiv` of each level passes with the spares | `make equivalence-tile-1250`, `signoff-5`, `signoff-full-8` |
| DRC and LVS | no error class beyond a stock block's | pass at both levels | `signoff-5`, `signoff-full-8` |

Goals of release 1.4, against release 1.3. Those on figures of the
sign-off command are `[[goal]]` entries of the grade's configurations; the
others are the project's own checks, each seen failing on a bad input.

| Goal | Limit | Release 1.3 | Release 1.4 | Run |
|---|---|---|---|---|
| Hold cells on the row inputs | at most 900 | 418 | 879 (416 added, 463 input buffers swapped for delay cells) | `make check-goals-1250` |
| Hold cells at the top | at most 1,500 | 552 | 1,031 | `make check-goals-1250` |
| Setup at SS, top | at least +40 ps | +49.0 ps | +54.1 ps | `signoff-full-8` (`goals`) |
| Setup at SS, tile | at least +35 ps | +40.5 ps | +55.7 ps | `signoff-5` (`goals`) |
| Hold at FF, both levels | no less than +7.3 ps | +8.0 ps, +9.0 ps | +8.4 ps, +7.7 ps | `signoff-full-8`, `signoff-5` (`goals`) |
| Flat timing setup | no less than +28.0 ps | +37.3 ps | +42.4 ps | `make flat-timing-1250` |
| Top's own cells as placed, without the spares | at most 26,500 | 25,402 | 25,778 | `make check-goals-1250` |
| Power at `workload`, with the spares | at most 264.1 mW | 261.9 mW | 262.3 mW | `signoff-full-8` (`goals`) |
| Macro clock slew at SS | at most 100 ps | 205.7 ps | 60.9 ps | `make check-row-lead-1250` |

The before-and-after table of the release, with the power of each group of
cells and the spares as a group, is in [runs/release-1.4.rst](runs/release-1.4.rst).

### 1.06 GHz (release 1.1)

| Target of the specification | Limit | Measured | Run |
|---|---|---|---|
| Core clock `clk` | 1.06 GHz (0.943 ns) | setup slack +56.7 ps (tile), +70.1 ps (top), SS with 5% OCV | `signoff-8`, `signoff-eco-3` |
| Hold at SS and FF | 8 ps uncertainty | +9.1 ps (tile), +7.4 ps (top), both at FF | `signoff-8`, `signoff-eco-3` |
| Flat timing across the levels | no negative slack | setup +56.7 ps, hold +7.4 ps | `make flat-timing-eco` |
| Port budgets | 420 ps in, 470 ps out, 4.5 ns register port | met; event outputs at +175.0 ps setup, +63.3 ps hold | `signoff-eco-3` |
| Throughput | one row a cycle in every tile | 1 row a cycle | `signoff-eco-3` |
| Latency, syndrome in to event out | at most 13 cycles | 9 cycles | `signoff-eco-3` |
| Overflow counts | exact, saturating, cleared by a write and by core reset | every read in every run checked against the model; saturation reached with 65,535 real words | `signoff-eco-3` |
| ECO goals | at most 1,800 cells added, no 1.0 cell moved | 1,269 added, 0 moved, 266 swept | `signoff-eco-3` |
| Tile utilization | 62% | 62% at the floorplan, 65.0% placed | `make check-floorplan-tile` |
| Top channels | at most 10 um | 9.90 um widest | `make check-channels-eco` |
| Outlines | tile at most 5,900 um2, top at most 96,000 um2 | 5,870 um2 and 95,308 um2 | `signoff-8`, `signoff-eco-3` |
| SLVT share | at most 32% of cells | 1.5% of all levels' cells | `make check-vt-eco` |
| Tile port budgets against each top's part | each part within its budget | 10 of 10 groups on the 1.0 and the 1.1 top at the budgets re-derived in release 1.4, least margin +9.3 ps (`config_wdata`); the tile signs off at them with its layout unchanged | `make check-budgets`, `s1-budgets` |
| Skew within the tile | 80 ps | 12.0 ps | `make check-skew-eco` |
| Skew across the hierarchy | 100 ps | 37.4 ps over registers, 89.8 ps with the early-clocked macros | `make check-skew-eco` |
| Static IR drop at 1.25 times virus power, every instance | 3% per rail | 1.08% worst (band 7, VDD), tiles resolved over their outlines | `make ir-instances-eco` |
| IR drop of each level at virus power | 0.4% tile, 2.0% top | 0.18% / 0.20% (tile), 1.26% / 1.13% (top), VDD / VSS | `signoff-8`, `signoff-eco-3` |
| Power at `workload` | none | 11.46 mW a tile, 223.1 mW in all (estimates) | `signoff-8`, `signoff-eco-3` |
| Size | about 218,000 cells as placed | 197,726 (21,793 a tile, 23,382 of the top's own) | `signoff-8`, `signoff-eco-3` |
| BIST on the final netlist | passes | `bist_pass` and `bist_fault` pass at both levels | `signoff-8`, `signoff-eco-3` |
| Scan | every flop on a chain | 8 chains a tile (775 or 776), 65 at the top (longest 846) | `make scan-shift-tile scan-shift-eco` |
| Coverage and mutants | 90%; 85% and 70% | 100% of lines and branches; 29 of 30 and 19 of 20 at the top | `signoff-eco-3` |
| Planted faults of the review | each caught | 5 of 5 of the ECO, 7 of 7 at the 1.0 top, 5 of 5 at the tile | `signoff-eco-3`, `signoff-full-8`, `signoff-8` |
| DRC and LVS | no error class beyond a stock block's | pass at both levels | `signoff-8`, `signoff-eco-3` |

## Building and testing

The flow needs the ASAP7 platform of OpenROAD-flow-scripts (`FLOW_HOME`),
OpenROAD, KLayout, Verilator, and the project's tools for synthesis,
layout, simulation and equivalence, listed with their versions in
[tools/README.rst](tools/README.rst). Sign-off is the machine's `signoff`
command, and only its `SIGNOFF PASS` counts as signed off.

The test command, which CI runs, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant
checks of the top, its lock, design and bench checks on the patched sources
of release 1.1, the four-state reset check, the tile's flow through global
placement with its floorplan checks, the equivalence proof of the placed
tile, the lock and design checks and early sign-off of every level, the
grade tile's floorplan checks, and the project's checks on bad inputs (the goal check, the flat timing goal, the skew check's open
output and loaded driver, the power breakdown, the spare check's removed cluster and floating input), and ends with a line
`N passed, M failed`.

`make signoff` rebuilds every level from a clean checkout to GDS, applies
the ECO of release 1.1 to the routed 1.0 top, builds both levels of the
1.25 GHz grade, runs the sign-off command on the tile, the 1.0 top, the
ECO'd top and the grade's tile and top, and then the project's own checks
of the tile, of the ECO'd top and of the grade. `make handoff` then
collects the hand-off set of the tile and the ECO'd top in
`build/handoff`, and `make handoff-1250` that of the grade in
`build/handoff_1250`, with the list of its spare cells, each with a
manifest. `make metal-top-1250 METAL_PATCH=FILE` (or `metal-tile-1250`)
makes a metal-only fix of the grade from spare cells, and
`make signoff-metal-trial` repeats the recorded trial (see the integration
notes).
`build/` is a scratch folder and may be a link to a cache.

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL: `predecoder_pkg.sv`, `tile/`, `top/`, wrappers in `lib/` |
| `tb/` | the self-checking testbench, the reference model and the SRAM model |
| `eco/` | the patches of release 1.1 to the RTL, the reference model and the benches |
| `tests/` | the four-state reset check, scan benches, bad inputs and planted faults |
| `constraints/` | SDC by level, mode, clock and interface |
| `flow/` | the layout flow: a small Tcl library, the scripts of each level, the ECO and the 1.25 GHz grade |
| `designs/`, `signoff/` | design files and sign-off configurations, with the locked limits |
| `scripts/` | the project's own checks |
| `tools/` | everything that names a particular tool |
| `runs/` | the table of runs, the records of runs that decided something, and release 1.2's power tables |
| `doc/` | specification, interface, design review and integration notes |
