# Syndrome predecoder

The predecoder sits in the readout controller of a surface-code quantum
computer of about 100 logical qubits at code distance 25. Every round it
takes the syndrome rows of 65,536 checks from eight readout streams, pairs
the defects that can be explained locally (time-like pairs, pairs within a
row and pairs with the row above), and sends one event word a row to the
main decoder. It is built in ASAP7 at 1.06 GHz as two levels: the tile
`predecoder_tile`, which serves one band of 64 rows by 128 checks and is
hardened once and placed eight times, and the top `predecoder`, which holds
the tiles, 16 ring-buffer SRAM macros and the shared logic.

![Top level of release 1.1, routed](doc/figures/predecoder_eco.png)

The design is described in [doc/specification.rst](doc/specification.rst),
its ports and registers in [doc/interface.rst](doc/interface.rst), the
review of the plan in [doc/design_review.rst](doc/design_review.rst), the
ECO of release 1.1 in [doc/eco.rst](doc/eco.rst), and the hand-off views,
with the drop map of every tile instance, in
[doc/integration.rst](doc/integration.rst).

## Status

Release 1.1 is commit 0392273, tagged `v1.1`. It adds a 16-bit saturating count of
the overflowed event words of each band, `OVERFLOW_COUNT` at `0x008` to
`0x00F`, made as an ECO on the routed top of release 1.0: the change is a set
of patches in `eco/`, and a script adds 1,269 cells to the 1.0 database,
sweeps 266 and moves none. The tile is that of release 1.0. The ECO's
record is [runs/eco-1.1.rst](runs/eco-1.1.rst).

On that commit, from a clean checkout and an empty build folder, `make
signoff SIGNOFF_FLAGS=--record` rebuilt release 1.0 to GDS, applied the
ECO, and gave SIGNOFF PASS for the tile (`signoff-8`), the 1.0 top
(`signoff-full-8`) and the ECO'd top (`signoff-eco-3`, the `frozen` check
included), and the own checks of the tile and of the ECO'd top passed (15
steps in all). `make handoff` then built the hand-off set of the tile and
the ECO'd top, and `--release` runs gave SIGNOFF PASS for the tile and the
ECO'd top (`release-1.1` of each). The record is
[runs/release-1.1.rst](runs/release-1.1.rst). All figures below come from
those runs unless a row names another.

Release 1.0 is commit 9820e33, tagged `v1.0`. Its RTL, tests and flow are
unchanged in this release, so `make signoff` still rebuilds its database
(`build/predecoder`), and `signoff run signoff/predecoder.toml` judges it.
Its record is [runs/release-1.0.rst](runs/release-1.0.rst).

What stays open, or rests on estimates:

- Power and IR drop are estimates. The ring-buffer macros have a typical
  timing view only, and the kit's macro model is a stub, so the bench
  uses its own model. Each macro counts at its Liberty power plus the
  specification's 4 mW.
- The design has 197,726 cells as placed, against the requirements'
  estimate of about 218,000. The tile came out smaller than estimated at
  full width, and no logic was added to reach a size.
- Mutants that survive: 1 of 30 and 1 of 20 at the top (the 1.0 ones; the
  saturation mutant of the new counts is caught), 1 of 30 at the tile, and
  at a release 1 of 20 more at the tile, whose own bench does not count
  there. The RTL freeze record and the record of the release bars argue why
  no legal stimulus at the ports shows each one.
- The ECO moved the clock of the 1.0 registers of the top by up to 5.8 ps
  (mean 1.7 ps). The sign-off command compares the clock tree's cells,
  places and sinks, not its arrivals, and the arrival comparison in the ECO
  record is not a check of the project.
- Hold at FF has the least margin: +7.4 ps at the top and +9.1 ps in the
  tile.
- The kit has no antenna rules, so antennas are not checked.

## Targets and results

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
tile, early sign-off of both levels, and the project's checks on bad
inputs, and ends with a line `N passed, M failed`.

`make signoff` rebuilds every level from a clean checkout to GDS, applies
the ECO of release 1.1 to the routed 1.0 top, runs the sign-off command on
the tile, the 1.0 top and the ECO'd top, and then the project's own checks
of the tile and of the ECO'd top. `make handoff` then collects the hand-off
set of the tile and the ECO'd top in `build/handoff`, with a manifest.
`build/` is a scratch folder and may be a link to a cache.

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL: `predecoder_pkg.sv`, `tile/`, `top/`, wrappers in `lib/` |
| `tb/` | the self-checking testbench, the reference model and the SRAM model |
| `eco/` | the patches of release 1.1 to the RTL, the reference model and the benches |
| `tests/` | the four-state reset check, scan benches, bad inputs and planted faults |
| `constraints/` | SDC by level, mode, clock and interface |
| `flow/` | the layout flow: a small Tcl library, the scripts of each level and the ECO |
| `designs/`, `signoff/` | design files and sign-off configurations, with the locked limits |
| `scripts/` | the project's own checks |
| `tools/` | everything that names a particular tool |
| `runs/` | the table of runs and the records of runs that decided something |
| `doc/` | specification, interface, design review and integration notes |
