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
| 1.25 GHz (0.800 ns), early row clock | 1.3 | b513f26 | `predecoder_tile_1250`, `predecoder_1250` | [runs/release-1.3.rst](runs/release-1.3.rst), [runs/recovery-1.3.rst](runs/recovery-1.3.rst) |
| 1.25 GHz (0.800 ns) | 1.2 | 02fd711 | `predecoder_tile_1250`, `predecoder_1250` | [runs/release-1.2.rst](runs/release-1.2.rst), [runs/grade-1250.rst](runs/grade-1250.rst) |
| 1.06 GHz (0.943 ns), overflow counts | 1.1 | 0392273 | `predecoder_tile`, `predecoder_eco` | [runs/release-1.1.rst](runs/release-1.1.rst) |
| 1.06 GHz (0.943 ns) | 1.0 | 9820e33 | `predecoder_tile`, `predecoder` | [runs/release-1.0.rst](runs/release-1.0.rst) |

Each release is named by its commit. Release 1.1 added a 16-bit saturating
count of the overflowed event words of each band, `OVERFLOW_COUNT` at
`0x008` to `0x00F`, as an ECO on the routed 1.0 top: patches in `eco/` and
a script that adds 1,269 cells to the 1.0 database, sweeps 266 and moves
none ([runs/eco-1.1.rst](runs/eco-1.1.rst)). Release 1.2 adds the 1.25 GHz
grade: the function of release 1.1 with `clk` at 0.800 ns, a new
implementation of both levels from the same sources that keeps the
outlines, pin shapes and pin order of the 1.06 GHz layouts, so it drops in
for them. The plan is in Specification, Speed grade at 1.25 GHz, and its
review in rows S1 to S6 of the design review. Release 1.3 lays the grade's
top out anew with the same sources, limits, tile and outline: its 1,024
row registers are clocked about 30 ps (FF) to 49 ps (SS) ahead of the other
registers, and hold is repaired at FF alone on extracted wires, with delay
cells. That takes the top's hold cells from 3,999 to 552 and its setup at
SS from +26.2 to +49.0 ps (Specification, Speed grade at 1.25 GHz, Clock
trees; review rows K1 to K8). At the head of main the grade's top is that
of release 1.3. The top of release 1.2 is still built by `make signoff` at
its own commit, 02fd711.

The 1.06 GHz releases are unchanged: `make signoff` still rebuilds the 1.0
database from its RTL, tests and flow, applies the 1.1 ECO and signs both
off, with the same layouts and figures.

On commit b513f26, from a clean checkout beside the locked limits and an
empty build folder, `make signoff SIGNOFF_FLAGS=--record` gave SIGNOFF
PASS for the 1.06 GHz tile, the 1.0 top, the ECO'd top of release 1.1 and
both levels of the grade, with the same layouts as the recorded runs, and
the own checks of the tile, the ECO'd top and the grade passed (35 steps in
all). `make handoff` and `make handoff-1250` then built both hand-off sets,
and `--release` runs of both grade levels gave SIGNOFF PASS. The record is
[runs/release-1.3.rst](runs/release-1.3.rst). The grade's figures below
come from its recorded whole runs, `signoff-2` (tile) and `signoff-full-5`
(top), both with the `frozen` check applicable and passing, and from its
own checks on those layouts. The 1.06 GHz figures are those of release
1.1.

What stays open, or rests on estimates:

- Power and IR drop are estimates. The ring-buffer macros have a typical
  timing view only, and the kit's macro model is a stub, so the bench
  uses its own model. Each macro counts at its Liberty power plus the
  specification's 4 mW (4.72 mW in the grade).
- The design has fewer cells as placed than the requirements' estimate of
  about 218,000: 197,726 at 1.06 GHz and 206,197 in the grade. No logic
  was added to reach a size.
- Mutants that survive: 1 of 30 and 1 of 20 at each top, 1 of 30 at each
  tile, and at a release 1 of 20 more at the tile (both grades), whose own
  bench does not count there. The RTL freeze record and the record of the
  release bars argue why no legal stimulus at the ports shows each one.
- The 1.1 ECO moved the clock of the 1.0 registers of the top by up to
  5.8 ps. The sign-off command compares the clock tree's cells, places and
  sinks, not its arrivals, and the arrival comparison in the ECO record is
  not a check of the project.
- Two row clock groups of band 0 lead the mean by only about 9 ps at FF,
  since their nearest taps were late and the trim can only add delay
  (review K2). The lead check bounds every row register at 3 ps.
- The macro clock pins of the grade see 205.7 ps of slew at SS (release
  1.2: 108.7 ps), inside the macro's Liberty limit and tables; the
  registers' clock slew is 26.2 ps at TT (review K4).
- A scan chain's row registers are ordered by distance to the tile, not by
  clock group, so 49 hold cells sit on scan paths (review K5).
- The flow reads the grade's event outputs about 26 ps worse than sign-off
  does, and the cause is not known (review K8).
- The tile's port budgets of the 1.06 GHz releases are short of the top's
  measured part on five of six groups by up to 188 ps
  (`make report-budgets`, review S1). The 1.06 GHz tile's slack covers it
  and flat timing passes. The grade's tile budgets hold with margin on
  every group (`check-budgets-1250`, least +4.0 ps on `scan_in`).
- Hold at FF has the least margin: +8.0 ps at the grade's top and +9.0 ps
  in its tile (1.06 GHz: +7.4 and +9.1 ps).
- The power breakdown counts as hold cells only those that hold repair
  added; the 321 input buffers that it swapped for delay cells count with
  the logic there, while the goal check counts them as hold cells.
- The kit has no antenna rules, so antennas are not checked.

## Targets and results

### 1.25 GHz grade (release 1.3)

| Target of the specification | Limit | Measured | Run |
|---|---|---|---|
| Core clock `clk` | 1.25 GHz (0.800 ns) | setup slack +40.5 ps (tile), +49.0 ps (top), SS with 5% OCV | `signoff-2`, `signoff-full-5` |
| Hold at SS and FF | 8 ps uncertainty | +9.0 ps (tile), +8.0 ps (top), both at FF | `signoff-2`, `signoff-full-5` |
| Flat timing across the levels | no negative slack | setup +37.3 ps, hold +8.2 ps | `make flat-timing-1250` |
| Port budgets | 420 ps in, 470 ps out, 4.5 ns register port | met; row inputs +128.2 ps, stream valid +49.0 ps, event outputs +80.6 ps setup | `signoff-full-5` |
| Port registers near the mean | 40 ps | 25.5 ps; the row registers are clocked apart on purpose, 17.8 to 40.3 ps ahead at SS (project bound 5 to 45 ps) | `signoff-full-5`, `make check-row-lead-1250` |
| Drop-in | outline, pins and pin order of the 1.06 GHz levels | `frozen` passes at both levels | `signoff-2`, `signoff-full-5` |
| Throughput | one row a cycle in every tile | 1 row a cycle | `signoff-full-5` |
| Latency, syndrome in to event out | at most 13 cycles | 9 cycles | `signoff-full-5` |
| Tile utilization | 62% | 62.1% at the floorplan, 65.3% placed | `make check-floorplan-tile-1250` |
| Top channels | at most 10 um | 9.90 um widest | `make check-channels-1250` |
| Outlines | tile at most 5,900 um2, top at most 96,000 um2 | 5,870 um2 and 95,308 um2 | `signoff-2`, `signoff-full-5` |
| SLVT share | at most 32% of cells | 4.5% of all levels' cells (tile 3.6%, top 11.1%) | `make check-vt-1250` |
| Skew within the tile | 80 ps | 12.9 ps | `make check-skew-1250` |
| Skew across the hierarchy | 100 ps | 79.0 ps at SS with the early row registers and the macros counted | `make check-skew-1250` |
| Tile budgets against the top's part | each part within its budget | 10 of 10 groups, least margin +4.0 ps | `make check-budgets-1250` |
| Static IR drop at 1.25 times virus power, every instance | 3% per rail | 1.25% worst (band 7, VDD), tiles resolved over their outlines | `make ir-instances-1250` |
| IR drop of each level at virus power | 0.4% tile, 2.0% top | 0.24% (tile), 1.40% (top) | `signoff-2`, `signoff-full-5` |
| Power at `workload` and `peak` | none | 13.47 and 14.93 mW a tile, 261.9 and 273.0 mW in all (estimates) | `signoff-2`, `signoff-full-5`, `make power-peak-tile-1250 power-peak-1250` |
| Leakage | none | 0.025 mW a tile, 2.10 mW in all | `signoff-2`, `signoff-full-5` |
| Size | about 218,000 cells as placed | 202,474 (22,134 a tile, 25,402 of the top's own) | `make check-vt-1250` |
| BIST on the final netlist | passes | `bist_pass` and `bist_fault` pass at both levels | `signoff-2`, `signoff-full-5` |
| Scan | every flop on a chain | 8 chains a tile (775 or 776), 65 at the top (811 to 828, and 83) | `make scan-shift-tile-1250 scan-shift-1250` |
| Four-state reset check | no control output unknown after reset | 0 errors | `make xcheck-1250` |
| Coverage and mutants | 90%; 85% and 70% | 100% of lines and branches; 29 of 30 and 19 of 20 at the top, 29 of 30 at the tile | `signoff-full-5`, `signoff-2` |
| Planted faults of the reviews | each caught | 12 of 12 at the top, 5 of 5 at the tile | `signoff-full-5`, `signoff-2` |
| Equivalence | proved | the tile's placed netlist; `equiv` of each level passes | `make equivalence-tile-1250`, `signoff-2`, `signoff-full-5` |
| DRC and LVS | no error class beyond a stock block's | pass at both levels | `signoff-2`, `signoff-full-5` |

Goals of release 1.3 against release 1.2. Setup, hold and power are
judged by the sign-off command as goals of the grade's top; the others are
the project's own checks, each seen failing on a bad input.

| Goal | Limit | Release 1.2 | Release 1.3 | Run |
|---|---|---|---|---|
| Hold cells on the row inputs | at most 900 | 3,595 | 418 (97 added, 321 input buffers swapped for delay cells) | `make check-goals-1250` |
| Hold cells at the top | at most 1,500 | 3,999 | 552 | `make check-goals-1250` |
| Setup at SS, top | at least +40 ps | +26.2 ps | +49.0 ps | `signoff-full-5` (`goals`) |
| Hold at FF, top | no less than +7.3 ps | +7.3 ps | +8.0 ps | `signoff-full-5` (`goals`) |
| Flat timing setup | no less than +28.0 ps | +28.0 ps | +37.3 ps | `make flat-timing-1250` |
| Top's own cells as placed | at most 26,500 | 29,125 | 25,402 | `make check-goals-1250` |
| Power at `workload` | at most 264.1 mW | 264.1 mW | 261.9 mW | `signoff-full-5` (`goals`) |

The power of each group of cells at both bench runs, beside 1.2's, is in
[runs/recovery-1.3.rst](runs/recovery-1.3.rst). Release 1.2's top had
setup +26.2 ps, hold +7.3 ps, 29,125 own cells and 79.6 ps of skew across
the hierarchy (`signoff-full-2`).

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
output and loaded driver, the power breakdown), and ends with a line `N passed, M failed`.

`make signoff` rebuilds every level from a clean checkout to GDS, applies
the ECO of release 1.1 to the routed 1.0 top, builds both levels of the
1.25 GHz grade, runs the sign-off command on the tile, the 1.0 top, the
ECO'd top and the grade's tile and top, and then the project's own checks
of the tile, of the ECO'd top and of the grade. `make handoff` then
collects the hand-off set of the tile and the ECO'd top in
`build/handoff`, and `make handoff-1250` that of the grade in
`build/handoff_1250`, each with a manifest.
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
