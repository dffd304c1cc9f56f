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

![Top level, routed](doc/figures/predecoder.png)

The design is described in [doc/specification.rst](doc/specification.rst),
its ports and registers in [doc/interface.rst](doc/interface.rst), the
review of the plan in [doc/design_review.rst](doc/design_review.rst), and
the hand-off views, with the drop map of every tile instance, in
[doc/integration.rst](doc/integration.rst).

## Status

Release 1.0 is commit 9820e33, tagged `v1.0`. On that commit, from
an empty build folder, `make signoff SIGNOFF_FLAGS=--record` rebuilt both
levels to GDS and gave SIGNOFF PASS at both (whole runs `signoff-6` of the
tile and `signoff-full-6` of the top), the project's own checks passed, `make
handoff` built the hand-off set, and `--release` runs at both levels gave
SIGNOFF PASS (`release-1.0` of the tile, `release-1.0` of the top). The record is
[runs/release-1.0.rst](runs/release-1.0.rst). All figures below come from
these runs unless a row names another.

What stays open, or rests on estimates:

- Power and IR drop are estimates. The ring-buffer macros have a typical
  timing view only, and the kit's macro model is a stub, so the bench
  uses its own model. Each macro counts at its Liberty power plus the
  specification's 4 mW.
- The design has 196,723 cells as placed, against the requirements'
  estimate of about 218,000. The tile came out smaller than estimated at
  full width, and no logic was added to reach a size.
- Mutants that survive: 1 of 30 and 1 of 20 at the top, 1 of 30 at the
  tile, and at a release 1 of 20 more at the tile, whose own bench does
  not count there. The RTL freeze record and the record of the release
  bars argue why no legal stimulus at the ports shows each one.
- Hold at FF has the least margin: +6.8 ps at the top and +9.1 ps in the
  tile.
- The kit has no antenna rules, so antennas are not checked.

## Targets and results

| Target of the specification | Limit | Measured | Run |
|---|---|---|---|
| Core clock `clk` | 1.06 GHz (0.943 ns) | setup slack +56.7 ps (tile), +72.0 ps (top), SS with 5% OCV | `signoff-6`, `signoff-full-6` |
| Hold at SS and FF | 8 ps uncertainty | +9.1 ps (tile), +6.8 ps (top), both at FF | `signoff-6`, `signoff-full-6` |
| Flat timing across the levels | no negative slack | setup +56.7 ps, hold +8.8 ps | `make flat-timing` |
| Port budgets | 420 ps in, 470 ps out, 4.5 ns register port | met | `signoff-full-6` |
| Throughput | one row a cycle in every tile | 1 row a cycle | `signoff-full-6` |
| Latency, syndrome in to event out | at most 13 cycles | 9 cycles | `signoff-full-6` |
| Tile utilization | 62% | 62% at the floorplan, 65.0% placed | `make check-floorplan-tile` |
| Top channels | at most 10 um | 9.90 um widest | `make check-channels-top` |
| Outlines | tile at most 5,900 um2, top at most 96,000 um2 | 5,870 um2 and 95,308 um2 | `signoff-6`, `signoff-full-6` |
| SLVT share | at most 32% of cells | 1.4% | `make check-vt` |
| Skew within the tile | 80 ps | 12.0 ps | `make check-skew` |
| Skew across the hierarchy | 100 ps | 37.3 ps over registers, 89.7 ps with the early-clocked macros | `make check-skew` |
| Static IR drop at 1.25 times virus power, every instance | 3% per rail | 1.08% worst (band 7, VDD), tiles resolved over their outlines | `make ir-instances` |
| IR drop of each level at virus power | 0.4% tile, 2.0% top | 0.18% / 0.20% (tile), 1.26% / 1.13% (top), VDD / VSS | `signoff-6`, `signoff-full-6` |
| Power at `workload` | none | 11.46 mW a tile, 222.7 mW in all (estimates) | `signoff-6`, `signoff-full-6` |
| Size | about 218,000 cells as placed | 196,723 (21,793 a tile, 22,379 of the top's own) | `signoff-6`, `signoff-full-6` |
| BIST on the final netlist | passes | `bist_pass` and `bist_fault` pass at both levels | `signoff-6`, `signoff-full-6` |
| Scan | every flop on a chain | 8 chains a tile (775 or 776), 65 at the top (longest 830) | `make scan-shift-tile scan-shift-top` |
| Coverage and mutants | 90%; 85% and 70% | 100% of lines and branches; 29 of 30 and 19 of 20 at the top | `signoff-full-6` |
| Planted faults of the review | each caught | 7 of 7 at the top, 5 of 5 at the tile | `signoff-6`, `signoff-full-6` |
| DRC and LVS | no error class beyond a stock block's | pass at both levels | `signoff-6`, `signoff-full-6` |

## Building and testing

The flow needs the ASAP7 platform of OpenROAD-flow-scripts (`FLOW_HOME`),
OpenROAD, KLayout, Verilator, and the project's tools for synthesis,
layout, simulation and equivalence, listed with their versions in
[tools/README.rst](tools/README.rst). Sign-off is the machine's `signoff`
command, and only its `SIGNOFF PASS` counts as signed off.

The test command, which CI runs, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant
checks, the four-state reset check, the tile's flow through global
placement with its floorplan checks, the equivalence proof of the placed
tile, early sign-off of both levels, and the project's checks on bad
inputs, and ends with a line `N passed, M failed`.

`make signoff` rebuilds every level from a clean checkout to GDS, runs the
sign-off command on each, and then the project's own checks. `make
handoff` then collects the hand-off set in `build/handoff`, with a
manifest. `build/` is a scratch folder and may be a link to a cache.

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL: `predecoder_pkg.sv`, `tile/`, `top/`, wrappers in `lib/` |
| `tb/` | the self-checking testbench, the reference model and the SRAM model |
| `tests/` | the four-state reset check, scan benches, bad inputs and planted faults |
| `constraints/` | SDC by level, mode, clock and interface |
| `flow/` | the layout flow: a small Tcl library and the scripts of each level |
| `designs/`, `signoff/` | design files and sign-off configurations, with the locked limits |
| `scripts/` | the project's own checks |
| `tools/` | everything that names a particular tool |
| `runs/` | the table of runs and the records of runs that decided something |
| `doc/` | specification, interface, design review and integration notes |
