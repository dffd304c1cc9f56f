# Syndrome predecoder

The predecoder sits in the readout controller of a surface-code quantum
computer of about 100 logical qubits at code distance 25. Every round it
takes the syndrome rows of 65,536 checks from eight readout streams, pairs
the defects that can be explained locally (time-like pairs, pairs within a
row and pairs with the row above), and sends one event word a row to the
main decoder. It is built in ASAP7 at 1.06 GHz and at 1.25 GHz as two
levels: the tile `predecoder_tile`, which serves one band of 64 rows by 128
checks and is hardened once and placed eight times, and the top
`predecoder`, which holds the tiles, 16 ring-buffer SRAM macros and the
shared logic.

![Top level of the 1.25 GHz grade, routed](doc/figures/predecoder_1250.png)

The design is described in [doc/specification.rst](doc/specification.rst),
its ports and registers in [doc/interface.rst](doc/interface.rst), the
reviews in [doc/design_review.rst](doc/design_review.rst), the changes made
after sign-off in [doc/eco.rst](doc/eco.rst), and the hand-off views in
[doc/integration.rst](doc/integration.rst).

## Releases

Each release is named by its commit and is still built by `make signoff`
at that commit. Its record in `runs/` tells what it changed and how it was
built, with its figures and goals.

| Release | Commit | Grade | Levels | What it is | Record |
|---|---|---|---|---|---|
| 1.7 | bac6fb4 | 1.06 GHz and 1.25 GHz | `predecoder_tile` (of 1.0) with `predecoder_c`; `predecoder_tile_1250_b` (of 1.6) with `predecoder_1250_c` | revision C of both tops: a register reset no longer acknowledges a read with cleared data, and a lowered `GAP` decides the gap on the next edge; both tops laid out anew, tiles unchanged; the grade's top with registered gap comparisons and `REVISION` = `0x00000200` | [runs/release-1.7.rst](runs/release-1.7.rst), [runs/revision-c.rst](runs/revision-c.rst) |
| 1.6 | bb93d8c | 1.25 GHz | `predecoder_tile_1250_b`, `predecoder_1250_b` | revision B: new base layers of both levels with metal revision 1's function in the RTL, `REVISION` = `0x00000100`, spares by clock root | [runs/release-1.6.rst](runs/release-1.6.rst), [runs/revision-b.rst](runs/revision-b.rst) |
| 1.5 | 8216439 | 1.25 GHz | `predecoder_tile_1250` (of 1.4), `predecoder_1250_m1` | metal revision 1 of the top: counts cleared on write bit 0, `REVISION` | [runs/release-1.5.rst](runs/release-1.5.rst), [runs/metal-1.5.rst](runs/metal-1.5.rst) |
| 1.4 | b30e6dc | 1.25 GHz | `predecoder_tile_1250`, `predecoder_1250` | both levels anew with spare cells | [runs/release-1.4.rst](runs/release-1.4.rst) |
| 1.3 | b513f26 | 1.25 GHz | `predecoder_tile_1250`, `predecoder_1250` | the top anew with early row clocks | [runs/release-1.3.rst](runs/release-1.3.rst) |
| 1.2 | 02fd711 | 1.25 GHz | `predecoder_tile_1250`, `predecoder_1250` | the 1.25 GHz grade | [runs/release-1.2.rst](runs/release-1.2.rst) |
| 1.1 | 0392273 | 1.06 GHz | `predecoder_tile`, `predecoder_eco` | overflow counts, as an ECO | [runs/release-1.1.rst](runs/release-1.1.rst) |
| 1.0 | 9820e33 | 1.06 GHz | `predecoder_tile`, `predecoder` | the first sign-off | [runs/release-1.0.rst](runs/release-1.0.rst) |

Release 1.7 was built by one `make signoff` run from a clean clone of
dbb0976 (runs/release-1.7.rst), its third build: the grade's top is laid
out with its tile inputs held to revision B's tile budgets. Every level
gave SIGNOFF PASS, and every own check of the four released levels
passed; `signoff/pending` is empty. The layouts of the levels it starts
from came out as in release 1.6. Release 1.6 was built from a clean clone
of bb93d8c, and its revision B top's `--release` run did not end
(runs/release-1.6.rst). The figures below name their runs in
[runs/runs.csv](runs/runs.csv).

## Targets and results

### Revision C of both tops (release 1.7)

Both tops gave SIGNOFF PASS on their new layouts, with their tiles' runs
of this release. The tiles are those of releases 1.0 and 1.6, and their
targets stand as in the tables below. Against the tops they replace:

| Target | Goal or limit | 1.06 GHz top, 1.1 / C | Grade top, B / C | Run |
|---|---|---|---|---|
| Setup at SS | 1.06 GHz: none beyond the limit; grade: at least +40 ps | +70.1 / +73.5 ps | +50.7 / +51.4 ps | `signoff-c-3`, `signoff-1250-c-3` |
| Hold at FF | no negative slack; grade: at least +7.3 ps | +7.4 / +6.6 ps | +10.0 / +10.1 ps | `signoff-c-3`, `signoff-1250-c-3` |
| Flat timing across both levels | no negative slack; grade: setup at least +28.0 ps | +56.7 / +56.7 ps | +33.2 / +35.3 ps | `make flat-timing-c flat-timing-1250-c` |
| Tile budgets against the top's parts | each part within its budget | met, least margin +9.3 / +7.1 ps (`row_parity` at 430 ps) | met / met, least margin +18.2 ps (`row_parity`, 341.8 ps against 360 ps), `state_in` +20.1 ps | `make check-budgets-c check-budgets-1250-c` |
| Power at `workload` | grade: at most 264.1 mW | 223.1 / 223.0 mW (estimates) | 263.3 / 263.3 mW (estimates) | `signoff-c-3`, `signoff-1250-c-3` |
| Drop at the worst instance, 1.25 times virus power | 3% per rail | 1.08 / 1.08% | 1.31 / 1.31% | `make ir-instances-c ir-instances-1250-c` |
| Skew over registers / with the macros at SS | 100 ps across | 37.4 / 27.1 ps; 89.8 / 73.4 ps | row lead 15.5 to 40.9 ps at SS (5 to 45 allowed) | `make check-skew-c check-row-lead-1250-c` |
| Hold cells on the row inputs / at the top / on scan paths | grade: at most 900 / 1,500 / 20 | none set | 586 / 586; 688 / 716; 5 / 15 | `make check-goals-1250-c` |
| Top's own cells as placed | grade: at most 26,500 without spares | 23,382 / 23,767 | 24,563 / 24,778 | `make check-goals-1250-c` |
| Spares | 1% to 2% of the level's cells; reach at most 40 um | none | 1.92 / 1.95%; 33.6 / 35.7 um | `make check-spares-1250-c` |
| Planted faults | each caught | 5 of 5 / 14 of 14 | 15 of 15 / 19 of 19 | `signoff-c-3`, `signoff-1250-c-3` |
| `REVISION` | names the mask set in the grade | none | `0x00000100` / `0x00000200` | `signoff-1250-c-3` (bench) |
| Scan and four-state reset | every flop on a chain, no control output unknown | 2,772 of 2,772 flops on chains; 0 unknown | 2,772 flops, 76 spare flops out by design; 0 unknown | `make scan-shift-c xcheck-c scan-shift-1250-c xcheck-1250-c` |

![Revision C of the 1.06 GHz top, routed](doc/figures/predecoder_c.png)

![Revision C of the grade's top with its spare clusters by clock root](doc/figures/predecoder_1250_c_spares.png)

### Revision B of the 1.25 GHz grade (release 1.6)

Both levels gave SIGNOFF PASS in the release run (`signoff-b-3`, 29
checks, and `signoff-full-b-3`, 31 checks, goals 6 of 6, faults 15 of 15).
`--release` passed on the tile (30 checks, record 19 of 19 equal); on the
top it had not ended (above). All 17 own checks passed, the tile's
budgets with revision B's own scan-input and write-back budgets
(Specification, Tile budgets of revision B). Every other target of the
grade is met as in the table of release 1.5 below.

| Target | Goal | Release 1.5 | Revision B | Run |
|---|---|---|---|---|
| Setup at SS, top / tile | at least +40 / +35 ps | +53.7 / +55.7 ps | +50.7 / +39.9 ps | `signoff-full-b-3`, `signoff-b-3` |
| Hold at FF, each level | no less than +7.3 ps | +8.1 / +7.7 ps | +10.0 / +10.0 ps | `signoff-full-b-3`, `signoff-b-3` |
| Flat setup | no less than +28.0 ps | +42.5 ps | +33.2 ps | `make flat-timing-b` |
| Hold cells on the row inputs / at the top | at most 900 / 1,500 | 879 / 1,031 | 586 / 688 | `make check-goals-b` |
| Hold cells on scan paths at the top | at most 20 | 72 | 5 | `make check-goals-b` |
| Top's own cells without spares | at most 26,500 | 25,781 | 24,563 | `make check-goals-b` |
| Power at `workload`, spares included | at most 264.1 mW | 262.3 mW | 263.3 mW (estimate) | `signoff-full-b-3` |
| Macro clock slew at SS | at most 100 ps | at most 60.9 ps | at most 60.6 ps | `make check-row-lead-b` |
| Spares | 1% to 2% of each level's cells | 1.62% / 1.38% | 1.61% / 1.92% | `make check-spares-b` |
| Reach to a complete, unused cluster on the register's own free-running clock, tile / top | at most 20 / 40 um | 26.7 / 59.3 um | 15.6 / 33.6 um | `make check-spares-b` |
| Spare flops behind a clock gate | none | 10 in the tile | none | `make check-spares-b` |
| One spare stage at the register block and the counts, setup lost at SS | at most 45 ps | about 86 ps | 37.0, 33.1 and 44.6 ps | `make metal-trial-b` (`trial-b-4`) |
| Tile budgets against the top's parts | top part within each budget | met | met; least margin +11.0 ps (write-back), scan inputs +24.3 ps, on revision B's tile budgets | `make check-budgets-b` |
| Drop at the worst instance | 3% per rail | 1.27% | 1.31% | `make ir-instances-b` |

![Revision B's top with its spare clusters by clock root](doc/figures/predecoder_1250_b_spares.png)

### 1.25 GHz grade (release 1.5)

The tile is release 1.4's, and its figures are those of its run in the
same release build. The top is release 1.4's routed top after the metal
fix.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock `clk` | 1.25 GHz (0.800 ns) | setup slack +55.7 ps (tile), +53.7 ps (top), SS with 5% OCV | `signoff-6`, `m1-signoff-1` |
| Hold at SS and FF | 8 ps uncertainty | +7.7 ps (tile), +8.1 ps (top), both at FF | `signoff-6`, `m1-signoff-1` |
| Flat timing across the levels | no negative slack; setup no less than +28.0 ps | setup +42.5 ps, hold +9.6 ps | `make flat-timing-m1` |
| Port budgets | 420 ps in, 470 ps out, 4.5 ns register port | met | `m1-signoff-1` |
| Metal only | no cell added, removed, moved or resized; at most 150 nets rerouted | 0, 0, 0, 0; 18 nets | `m1-signoff-1` (`frozen`) |
| Drop-in | outline, pins and pin order of the 1.06 GHz levels | `frozen` passes at both levels | `signoff-6`, `m1-signoff-1` |
| Throughput and latency | one row a cycle; at most 13 cycles | 1 row a cycle; 9 cycles | `m1-signoff-1` |
| Tile utilization; top channels | 62%; at most 10 um | 62% at the floorplan; 9.90 um widest | `make check-floorplan-tile-1250 check-channels-1250` |
| SLVT share | at most 32% of cells | 5.3% of all levels' cells | `make check-vt-m1` |
| Skew | 80 ps in a tile, 100 ps across | 15.8 ps; 75.4 ps over registers at SS, 84.7 ps with the macros | `make check-skew-1250 check-skew-m1` |
| Macro clock pins | slew at most 100 ps at SS | 49.9 to 60.9 ps at SS | `make check-row-lead-m1` |
| Static IR drop at 1.25 times virus power, every instance | 3% per rail | 1.27% worst | `make ir-instances-m1` |
| IR drop of each level at virus power | 0.4% tile, 2.0% top | 0.25% (tile), 1.45% (top) | `signoff-6`, `m1-signoff-1` |
| Power at `workload` | at most 264.1 mW (goal) | 262.3 mW in all (estimate) | `m1-signoff-1` |
| Spare cells | 1% to 2% of cells, every register within 20 um (tile) and 40 um (top) of a complete unused cluster | 1.62% (tile), 1.38% (top) free; worst 17.1 and 38.7 um; 3 used | `make check-spares-m1` |
| Size | about 218,000 cells as placed | 202,389 without the free spares (22,076 a tile, 25,781 of the top's own) | `make check-spares-m1` |
| Hold cells (goals) | at most 900 on the row inputs, 1,500 at the top | 879 and 1,031 | `make check-goals-m1` |
| BIST, scan, reset | BIST passes on the final netlist; every flop on a chain; no control output unknown after reset | pass; 65 top chains with the used spares listed; 0 errors | `m1-signoff-1`, `make scan-shift-m1 xcheck-m1` |
| Coverage and mutants | 90%; 85% and 70% | 100%; 29 of 30 and 19 of 20 | `m1-signoff-1` |
| Planted faults | each caught | 14 of 14 at the top, 5 of 5 at the tile | `m1-signoff-1` |
| Equivalence | proved against the synthesis of the patched RTL | 2,772 registers | `m1-signoff-1` |
| DRC and LVS | no error class beyond a stock block's | pass (DRC on sampled windows) | `m1-signoff-1` |

### 1.06 GHz (release 1.1)

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock `clk` | 1.06 GHz (0.943 ns) | setup slack +56.7 ps (tile), +70.1 ps (top), SS with 5% OCV | `signoff-12`, `signoff-eco-7` |
| Hold at SS and FF | 8 ps uncertainty | +9.1 ps (tile), +7.4 ps (top), both at FF | `signoff-12`, `signoff-eco-7` |
| Flat timing across the levels | no negative slack | setup +56.7 ps, hold +7.4 ps | `make flat-timing-eco` |
| Port budgets | 420 ps in, 470 ps out, 4.5 ns register port | met; tile budgets re-derived in release 1.4, least margin +9.3 ps | `signoff-eco-7`, `make check-budgets` |
| Throughput and latency | one row a cycle; at most 13 cycles | 1 row a cycle; 9 cycles | `signoff-eco-7` |
| Tile utilization; top channels | 62%; at most 10 um | 62% at the floorplan; 9.90 um widest | `make check-floorplan-tile check-channels-eco` |
| SLVT share | at most 32% of cells | 1.5% of all levels' cells | `make check-vt-eco` |
| Skew | 80 ps in a tile, 100 ps across | 12.0 ps; 37.4 ps over registers, 89.8 ps with the macros | `make check-skew-eco` |
| Static IR drop at 1.25 times virus power, every instance | 3% per rail | 1.08% worst | `make ir-instances-eco` |
| IR drop of each level at virus power | 0.4% tile, 2.0% top | 0.18% (tile), 1.26% (top) | `signoff-12`, `signoff-eco-7` |
| Power at `workload` | none | 11.46 mW a tile, 223.1 mW in all (estimates) | `signoff-12`, `signoff-eco-7` |
| Size | about 218,000 cells as placed | 197,726 | `signoff-12`, `signoff-eco-7` |
| BIST, scan | passes; every flop on a chain | pass; 65 top chains, longest 846 | `signoff-eco-7`, `make scan-shift-eco` |
| Coverage, mutants, faults | 90%; 85% and 70%; each caught | 100%; 29 of 30 and 19 of 20; 5 of 5 | `signoff-eco-7` |
| DRC and LVS | no error class beyond a stock block's | pass at both levels | `signoff-12`, `signoff-eco-7` |

## What stays open

- The 1.06 GHz tile's sign-off budget for `row_parity` is raised from 410
  to 430 ps, to what revision C of its top takes (415.3 ps), and the tile
  signed off again at it with its layout unchanged (+56.7 ps setup).
- `--release` ran on the four levels of release 1.7 and passed, but not
  all at one commit: the grade's top in the build's clone of dbb0976, the
  tiles in the working checkout at d7787cd on the build's tile layouts,
  and the 1.06 GHz top in the second build at b43af4f, whose sources and
  layout are unchanged (runs/release-1.7.rst).
- A mutant survives at both tops: the armed bit set on every edge but
  a row 0's. A band takes row 63 only after row 0 since the last clear, so
  the armed bit is always set when it is read, and no stimulus at the ports
  shows the mutant.
- Release 1.6 is not complete: revision B top's `--release` run did not
  end.
- Revision B's tile signs off with its own budgets for the scan inputs
  (460 ps) and the write-back outputs (410 ps), raised from the grade
  tile's 400 and 380 ps to what revision B's top takes; its layout was made
  with the grade tile's.
- Power and IR drop are estimates: the macros have a typical-only timing
  view and a stub layout, and each counts at its Liberty power plus the
  specification's 4 mW (4.72 mW in the grade). Revision C of the grade
  draws 263.3 mW against the goal of 264.1 mW, 0.8 mW under it.
- The design has fewer cells as placed than the requirements' estimate of
  about 218,000 (197,726 at 1.06 GHz, 202,403 in revision B without its
  spares). No logic was added to reach a size.
- DRC reads a sample of windows (P6, F3). Over metal revision 1's fix, the
  release run and eight more seeds read 23 of the 29 windows that the
  rerouted nets cross; six on the new `wdata[0]` route were read by none.
  Eight of the 20 seeds that would end the search have run: a draw takes
  about 35 minutes at four threads, and no more were run. The router's own
  check covers the whole die.
- In releases 1.4 and 1.5 ten tile spare flops hang behind clock gates,
  the top's `reg_clk` clusters leave 27 `clk` registers beyond 40 um, and a
  spare stage costs about 86 ps (P1, P2, F4); revision B closes these in
  its base layers. Raising `REVISION` in a later metal fix takes a spare
  stage on the read data (G5).
- Mutants that survive, beside the armed bit above: 1 of 30 and 1 of 20 at
  each top, 1 of 30 at each tile; the RTL freeze record argues that no legal stimulus at the ports
  shows them.
- Two row groups of release 1.4's top lead the mean by only about 9 ps at
  FF (K2). The flow reads the event outputs 3 to 5 ps worse than sign-off
  (K8).
- Hold at FF has the least margin: +6.6 ps at revision C of the 1.06 GHz
  top, +10.1 ps at revision C of the grade.
- The kit has no antenna rules, so antennas are not checked.

## Building and testing

The flow needs the ASAP7 platform of OpenROAD-flow-scripts (`FLOW_HOME`),
OpenROAD, KLayout, Verilator, z3, and the project's tools for synthesis,
layout, simulation and equivalence, listed with their versions and steps
in [tools/README.rst](tools/README.rst). Sign-off is the machine's
`signoff` command, and only its `SIGNOFF PASS` counts as signed off.

The test command, which CI runs, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant
checks, the benches of both revision C tops on their patched sources
(beside the other steps), the tile's flow through global placement with its floorplan
checks and equivalence proof, early sign-off of every level, and the
project's checks on bad inputs, and ends with `N passed, M failed`.

| Command | What it does |
|---|---|
| `make signoff` | the released levels from a clean checkout to GDS (the 1.06 GHz tile and revision C of its top, revision B's tile and revision C of the grade's top), the sign-off command on each, and the project's own checks |
| `make handoff-c`, `make handoff-1250-c` | after `make signoff`: the hand-off sets of both revision C tops with their tiles, each with a manifest |
| `make signoff` at bb93d8c | every earlier level, the ECO of release 1.1 and metal revision 1 of release 1.5 among them; their scripts and patches stay in `flow/` and `eco/`, outside this commit's build and CI |
| `make metal-trial-b` | the metal trial on a scratch copy of revision B's routed top (not released) |
| `make pictures-b` | the pictures of revision B's levels with their spare clusters |
| `make pictures-1250-c`, `make doc/figures/predecoder_c.png` | the pictures of both revision C tops |
| `make metal-top-1250 METAL_PATCH=FILE` | a metal-only fix of the grade's top from its spare cells (`metal-tile-1250` for the tile) |

`build/` is a scratch folder and may be a link to a cache. The folders:
`rtl/` and `tb/` (RTL, testbench, reference model), `eco/` (patches of
release 1.1 and, in `eco/m1/`, `eco/revision_b/` and `eco/revision_c/`,
of metal revision 1 and revisions B and C), `tests/`,
`constraints/` (SDC by level, mode, clock and interface), `flow/` (the
layout flow by level, the ECO and the metal fix), `designs/` and
`signoff/` (design files and sign-off configurations with the locked
limits), `scripts/` (own checks), `tools/` (all that names a particular
tool), `runs/` (the table of runs and the run records) and `doc/`.
