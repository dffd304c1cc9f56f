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
its ports and registers in [doc/interface.rst](doc/interface.rst), and the
review of the plan in [doc/design_review.rst](doc/design_review.rst).

## Status

Both levels have been taken from RTL to GDS and through the sign-off
command, and both are signed off. The figures below come from the
layouts of commit 53f9ecd, on which
`make signoff SIGNOFF_FLAGS=--record` rebuilt both levels from a clean
build folder (runs `signoff-4` of the tile, and `signoff-full-3` and
`signoff-full-4` of the top, in [runs/runs.csv](runs/runs.csv)). The
testbench then got a check of every ring-buffer write and a bench of the
tile at its own ports, and the whole runs were repeated on the same
layouts with it, at commit 59ba184 (`signoff-5` and `signoff-full-5`),
with the same figures. Later commits change documents and records, not
the design, its testbench or its layout scripts. The sign-off command's figures
are in [runs/signoff.csv](runs/signoff.csv), and the project's own checks
are described in [runs/own-checks.rst](runs/own-checks.rst) and
[runs/ir-and-flat-timing.rst](runs/ir-and-flat-timing.rst), and the final
runs in [runs/signoff-final.rst](runs/signoff-final.rst).

| Level | Result | Checks |
|---|---|---|
| `predecoder_tile` | SIGNOFF PASS (`signoff-5`) | 26 checks pass, 8 not applicable |
| `predecoder` | SIGNOFF PASS (`signoff-full-5`) | 29 checks pass, 5 not applicable |
| own checks | 12 passed, 0 failed | flat timing, skew, SLVT share, scan shift, utilization, channels, drop at every instance, four-state reset, equivalence of the placed tile |

The RTL is frozen at commit d6212ee ([runs/rtl-freeze.rst](runs/rtl-freeze.rst)).
Since then an RTL change needs a reason from a report, a review or a
failing test.

The list of sign-off misses (`signoff/pending`) is empty. What stays
open, or rests on estimates:

- Power and IR drop are estimates. The ring-buffer macros have only a
  typical Liberty view, and the kit's macro model is a stub, so the bench
  uses its own behavioural model. Each macro is counted at its Liberty
  power plus the specification's 4 mW.
- At the top each tile is one node of the drop solver. How the top's
  drop varies over a tile's outline is not seen. The drop at each
  instance adds the top's value to the tile's own map.
- The design has 196,723 cells as placed, about 10% under the estimate
  of 218,000. The tile came out smaller than planned at full width
  (21,793 against 25,000), and no logic was added to reach a size.
- Mutants that survive: 1 of 30 and 1 of 20 control mutants in the top's
  run, 1 of 30 in the tile's. The RTL freeze record gives for each of the
  three why no legal stimulus shows it in simulation without delays.
- Hold at FF has the least margin: +6.8 ps at the top (a scan input into
  a tile) and +9.1 ps in the tile. Flat timing across both levels reads
  +8.8 ps.
- The kit has no antenna rules, so antennas are not checked.

## Targets and results

Each figure names the run that gave it: `signoff-5` (tile) and
`signoff-full-5` (top) are the whole sign-off runs, and the project's own
checks ran in the same `make signoff`. Power and drop rest on the
macros' typical-only Liberty view and on each tile counted as one block
at the top, so they are estimates.

| Target of the specification | Limit | Measured | Run |
|---|---|---|---|
| Core clock `clk` | 1.06 GHz (0.943 ns) | setup slack +56.7 ps (tile), +72.0 ps (top), SS with 5% OCV and 30 ps uncertainty | `signoff-5`, `signoff-full-5` |
| Hold at SS and FF | 8 ps uncertainty | +9.1 ps (tile), +6.8 ps (top), both at FF | `signoff-5`, `signoff-full-5` |
| Flat timing across the levels | no negative slack | setup +56.7 ps, hold +8.8 ps | `make flat-timing` |
| Port budgets | 420 ps in, 470 ps out, 4.5 ns register port | met in mode `func` | `signoff-full-5` |
| Throughput | one row a cycle in every tile | 1 row a cycle | `workload` bench run, `signoff-full-5` |
| Latency, syndrome in to event out | at most 13 cycles | 9 cycles | `workload` bench run, `signoff-full-5` |
| Tile utilization | 62% | 62% at the floorplan, 65.0% after placement and repair, 66% routed | `make check-floorplan-tile`, `signoff-5` |
| Top channels | at most 10 um | 9.90 um widest (macro to macro) | `make check-channels-top` |
| SLVT share | at most 32% of cells | 1.4% at each level and over all | `make check-vt` |
| Skew within the tile | 80 ps | 12.0 ps at SS, 11.6 ps at FF | `make check-skew` |
| Skew across the hierarchy | 100 ps | 37.3 ps over registers; 89.7 ps with the macros, which are clocked about 50 ps early on purpose | `make check-skew` |
| Static IR drop at 1.25 times virus power, every instance | 3% per rail | 1.52% worst (tile of band 2, VDD), from `peak` | `make ir-compose` |
| IR drop of each level at virus power | 0.4% tile, 2.0% top | 0.18% / 0.20% (tile), 1.26% / 1.13% (top), VDD / VSS | `signoff-5`, `signoff-full-5` |
| Power at `workload`, window of back-to-back traffic | none | 11.46 mW a tile, 222.7 mW the top (estimates) | `signoff-5`, `signoff-full-5` |
| Size | about 218,000 cells as placed (25,000 a tile, 18,000 of the top's own) | 196,723: 21,793 a tile, 22,379 of the top's own (taps, fill and decap left out) | `make check-vt` |
| Row width | 96 to 128 | 128, all 65,536 checks | sizing record |
| BIST on the final netlist | passes | `bist_pass` and `bist_fault` pass on the final netlists of both levels from four start states | `signoff-5`, `signoff-full-5` |
| Scan | about 1,000 flops a chain at most | 65 chains at the top, longest 830; every flop on a chain and shifting | `make scan-shift-tile scan-shift-top` |
| Coverage | 90% of lines and branches | 100% of lines and branches | `signoff-full-5` |
| DRC and LVS | no error class beyond a stock block's | pass at both levels | `signoff-5`, `signoff-full-5` |


## Building and testing

The flow needs the ASAP7 platform of OpenROAD-flow-scripts (`FLOW_HOME`),
OpenROAD, KLayout, Verilator, and the project's tools for synthesis,
layout, simulation and equivalence, which are listed with their versions
in [tools/README.rst](tools/README.rst). Sign-off is the machine's
`signoff` command; only its `SIGNOFF PASS` counts as signed off.

The test command, which CI runs, is

    make ci

It runs the sign-off command's lock, design and bench groups at both
levels, the four-state reset check, the tile's flow through global
placement with its floorplan checks, the equivalence proof of the placed
tile against its RTL, early sign-off (constraints and taps) at both
levels, and the checkers' runs on bad inputs. It ends with a line
`N passed, M failed`.

`make signoff` rebuilds every level from a clean checkout to GDS, runs
the sign-off command on each, and then the project's own checks.
`make handoff` then collects the hand-off set in `build/handoff`: GDS,
abstract, Liberty at SS, TT and FF, netlist and parasitics of the tile,
GDS, netlist, DEF and parasitics of the top, the constraints of both
levels, and the drop map of every tile instance at 1.25 times the
virus load. The map of the worst instance is below (band 2; the top's
share is one value over the outline, the tile's own map adds to it).

![Drop at the worst tile instance](doc/figures/ir_worst_instance.png) `build/` is a scratch folder and may be a
link to a cache.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL: `predecoder_pkg.sv`, `tile/`, `top/`, wrappers in `lib/` |
| `tb/` | the self-checking testbench, the reference model and the SRAM model |
| `tests/` | the four-state reset check and the checkers' bad inputs |
| `constraints/` | SDC by level, mode, clock and interface |
| `flow/` | the layout flow: a small Tcl library and setup, floorplan, power, place, clock, route and ECO scripts per level |
| `designs/`, `signoff/` | design files and sign-off configurations, with the locked limits |
| `scripts/` | the project's own checks |
| `tools/` | everything that names a particular tool |
| `runs/` | the table of runs and the records of runs that decided something |
| `doc/` | specification, interface, design review and integration notes |
