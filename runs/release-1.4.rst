Release 1.4
===========

Release 1.4 is commit b30e6dc. It lays out both levels of the 1.25 GHz
grade anew with spare cells (Spare cells of the 1.25 GHz grade, release
1.4, in runs/), signs the 1.06 GHz tile off at the port budgets re-derived
from both 1.06 GHz tops, and leaves the layouts of releases 1.0 and 1.1 as
they were. It was built from a fresh clone of that commit beside the
locked limits, with an empty build folder, in three steps: ``make signoff
SIGNOFF_FLAGS=--record``, then ``make handoff`` and ``make handoff-1250``,
then ``signoff run --release`` on both grade levels, each into its own
folder.

The first pass of ``make signoff`` passed 37 of its 38 steps. The grade
top's sign-off run failed ``faults`` alone, on all 12 planted faults,
because the disk filled while the command copied the project for each of
them::

    ERROR faults       0 of 12 items passed, 36 s
    c5_gap_reset_zero error the project could not be copied: [Errno 28] No space left on device

Every other check of that run passed (30 of 31). With the space freed, the
same step, ``make signoff-top-1250 SIGNOFF_FLAGS=--record``, ran once more
in the same clone on the same layout. The own checks of the grade that
read that run's folder had already passed on the first pass, whose
parasitics and power runs were complete.

Verdicts
--------

::

    make signoff, tile:           SIGNOFF PASS predecoder_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, record
    make signoff, 1.0 top:        SIGNOFF PASS predecoder: 30 passed; not applicable: frozen, antenna, rebuilt, record
    make signoff, ECO'd top:      SIGNOFF PASS predecoder_eco: 31 passed; not applicable: antenna, rebuilt, record
    make signoff, grade tile:     SIGNOFF PASS predecoder_tile_1250: 29 passed; not applicable: macros, antenna, rebuilt, levels, record
    make signoff, grade top:      SIGNOFF FAIL predecoder_1250 (not signed off): 30 passed; failed: faults (no space left on device)
    make signoff, in all:         37 passed, 1 failed (5 sign-off runs, 5 own checks of the tile and the 1.0 top, 9 of the ECO'd top, 19 of the grade)
    grade top, step run again:    SIGNOFF PASS predecoder_1250: 31 passed; not applicable: antenna, rebuilt, record
    make handoff:                 60 files, commit b30e6dc (the tree differs from it in runs/signoff.csv alone, which --record wrote)
    make handoff-1250:            62 files with the two spare lists, commit b30e6dc, the same tree
    --release, grade tile:        SIGNOFF PASS predecoder_tile_1250: 30 passed; not applicable: macros, antenna, rebuilt, levels
    --release, grade top:         SIGNOFF PASS predecoder_1250: 32 passed; not applicable: antenna, rebuilt

``--record`` wrote the grade's new figures into runs/signoff.csv (the
1.06 GHz figures came out unchanged), and the release runs compared all
19 and 20 figures with that file and found each equal, with the grade's
goals met (2 of 2 at the tile, 6 of 6 at the top) and ``frozen`` passing
at both levels. The planted faults were caught in every run that reached them: 5 of 5 at
the tile, 7 of 7 at the 1.0 top, 5 of 5 of the ECO, 5 of 5 at the grade
tile and 12 of 12 (on the second run) at the grade top. The 1.06 GHz tile signs off at its
corrected budgets, and the budget check passed 10 of 10 groups on the 1.0
and the 1.1 top.

Layouts
-------

The final DEFs of the 1.06 GHz tile, the 1.0 top and the ECO'd top have the
checksums of release 1.3 (``25983ae4``, ``9888e0f7`` and ``afe63030``, the
first 32 bits of their SHA-256). The grade's final DEFs equal those of the
candidate's runs ``tile-spares-2`` and ``spares-full-1`` (``bc622df6`` and
``73517ac0``). The grade's recorded runs are ``signoff-5`` (tile) and
``signoff-full-8`` (top, the second run; ``signoff-full-7`` is the first,
which failed on disk space). The hand-off manifests name the runs by the
last rows of the runs table at b30e6dc, which were release 1.3's
(``signoff-4`` and ``signoff-full-6``), but each checks the set against
the release's own run folders.

Before and after
----------------

Release 1.3 figures are from its recorded runs (``signoff-4``,
``signoff-full-6`` and its own checks). Setup is at SS and hold at FF.

============================================ ===================== =====================
Figure                                       Release 1.3           Release 1.4
============================================ ===================== =====================
setup, tile                                  +40.5 ps              +55.7 ps
hold, tile                                   +9.0 ps               +7.7 ps
setup, top                                   +49.0 ps              +54.1 ps
hold, top                                    +8.0 ps               +8.4 ps
flat timing, setup and hold                  +37.3 and +8.2 ps     +42.4 and +9.6 ps
hold cells at the top                        552                   1,031
hold cells on the row inputs                 418 (97 added)        879 (416 added)
top's own cells, without spares              25,402                25,778
tile cells, without spares                   22,134                22,076
spare cells, tile and top                    none                  364 and 364
spare share, tile and top                    none                  1.62% and 1.39%
worst reach, tile and top                    none                  17.1 and 34.6 um
macro clock slew, SS                         205.7 ps              49.9 to 60.9 ps
skew in the tile, SS                         12.9 ps               15.8 ps
skew across the hierarchy, SS                79.0 ps               75.4 ps (84.6 with macros)
port registers from the mean, SS             25.5 ps               34.0 ps
row registers ahead of the mean, SS          17.8 to 40.3 ps       15.1 to 36.0 ps
power at ``workload``, tile                  13.47 mW              13.46 mW
power at ``workload``, whole block           261.9 mW              262.3 mW
power at ``peak``, whole block               273.0 mW              273.5 mW
leakage, tile and whole block                0.025 and 2.10 mW     0.026 and 2.11 mW
drop at the worst instance                   1.25% (band 7, VDD)   1.27% (band 7, VDD)
drop, tile and top                           0.24% and 1.40%       0.25% and 1.45%
tile utilization as placed                   66.9%                 67.7%
SLVT share of all levels                     4.5%                  5.3%
============================================ ===================== =====================

Spares by cell, at each level: 56 ``SDFHx1``, 56 ``NAND2x1``, 56
``NOR2x1``, 56 ``INVx2``, 28 ``AO21x1``, 28 ``OA21x2``, 28 ``XOR2x2``, 28
``BUFx6f`` and 28 ``TIELOx1``, all RVT, in 28 clusters.

Power by group, in mW at TT (``make power-breakdown-1250`` of commit
1cc581f, which adds the spare group, on this release's runs):

============================== ========= ========= ========= ========= ========= ========= ========= =========
Group                          1.3 tile  1.3 tile  1.3 top   1.3 top   1.4 tile  1.4 tile  1.4 top   1.4 top
                               workload  peak      workload  peak      workload  peak      workload  peak
============================== ========= ========= ========= ========= ========= ========= ========= =========
Clock network                  2.779     2.781     3.352     3.354     2.721     2.724     3.434     3.436
Registers and clock gates      9.113     9.674     6.140     6.116     9.116     9.686     6.161     6.138
Hold buffers                   0.339     0.268     0.118     0.094     0.320     0.256     0.309     0.248
Combinational logic            1.216     2.184     12.034    11.661    1.212     2.179     12.084    11.696
Spare cells                    none      none      none      none      0.070     0.070     0.079     0.079
SRAM macros, Liberty           0.000     0.000     54.877    54.756    0.000     0.000     54.878    54.757
SRAM macros, configured figure 0.000     0.000     75.520    75.520    0.000     0.000     75.520    75.520
Tile instances                 0.000     0.000     107.773   119.448   0.000     0.000     107.719   119.515
Leakage, all cells and macros  0.024     0.024     2.100     2.098     0.026     0.024     2.106     2.104
Total                          13.472    14.931    261.914   273.048   13.465    14.939    262.291   273.494
============================== ========= ========= ========= ========= ========= ========= ========= =========

The spares draw 0.64 mW over the block, most of it in their flops' clock
pins, and the hold cells at the top rose by 0.19 mW, so the block is
0.4 mW over release 1.3 and 1.8 mW under the goal.

CI
--

``.ci/run`` on a fresh clone of f2fa931 (the release commit with the review
rows, the records and the fixes of CI's skew cases, whose shared
procedure b30e6dc had broken) with an empty ``HOME`` passed 29 of 29
steps in 17 min, while the release runs shared the machine. Among them
are the spare check's bad inputs (a removed cluster, a floating input, a
DEF cut short). On b30e6dc itself an earlier CI run failed the two cases of
the skew check's open output, since the shared reading of parasitics
printed a count in place of the pins; commit c91d880 restored the lines.

Caveats
-------

* The first pass of the grade top's sign-off failed on disk space, and
  only that step ran again. The own checks of the grade read the first
  pass's folder.
* The spare cells' review found gated spare flops in five tile clusters
  and ``reg_clk`` flops at the top's west end (rows P1 and P2), which this
  release keeps. DRC samples windows: the tile's deck ran again with seeds
  2, 3 and 4 (36 of 70 windows each) and passed, and which clusters those
  windows held was not counted.
* The own checks of commit b30e6dc did not yet include
  ``test-scan-shift-used-spare-bad`` (row P5), which later commits add.
* Power and drop are estimates, as before.


Summary as it stood in the README
---------------------------------

Release 1.4 lays out both grade levels anew from the same sources, limits
and outlines, with spare cells in their base layers, so that a fix of a
few gates and flops can be made in metal alone (Specification, Speed grade
at 1.25 GHz, Spare cells; review rows P1 to P8). Each level holds 28
clusters of 13 cells (two scan flops, NAND2, NOR2 and inverter pairs,
AO21, OA21, XOR2, a BUFx6f and a tie cell), inputs tied low, outputs open,
flops on the clock tree and out of the scan chains. The metal stage
(``make metal-top-1250`` or ``metal-tile-1250`` with a patch file) reconnects
named spares, routes only the touched nets and writes the GDS; its trial
is in the record of the metal-only trial, and the hand-off set
of the grade carries the list of every spare. The same release brings the
grade's macro clock slew from 206 ps to at most 61 ps at SS, finds why the
flow read the event outputs 26 ps worse than sign-off and corrects it, and
signs the 1.06 GHz tile off and hands it off at port budgets re-derived
from both 1.06 GHz tops, with its released layouts unchanged
(record of the 1.06 GHz budgets).

====================== ======= =========== ==========
Size, cells as placed  Tile    Top's own   All levels
====================== ======= =========== ==========
without the spares     22,076  25,778      202,386
with the spares        22,440  26,142      205,662
====================== ======= =========== ==========

The spares never count toward the design's size: the requirements' estimate
of about 218,000 cells is compared with the figure without them.

On commit b30e6dc, from a clean checkout beside the locked limits and an
empty build folder, ``make signoff SIGNOFF_FLAGS=--record`` rebuilt every
level. The 1.06 GHz tile, the 1.0 top, the ECO'd top and the grade's tile
gave SIGNOFF PASS, and every own check passed. Of the 38 steps only the
grade top's sign-off failed, on its planted faults alone, because the disk filled while
the command copied the project for them, and the same step run again gave
SIGNOFF PASS (31 checks, ``frozen`` and the goals passing). The 1.06 GHz
layouts are byte for byte those of the earlier releases. ``make handoff``
and ``make handoff-1250`` then built both hand-off sets, and ``--release``
runs of both grade levels gave SIGNOFF PASS. The record is
runs/release-1.4.rst. The grade's figures below
come from its recorded whole runs, ``signoff-5`` (tile) and ``signoff-full-8``
(top), and from its own checks on those layouts. The layouts of release
1.3's grade are still built at b513f26, and those of 1.2 at 02fd711.

Targets of the grade at release 1.4
-----------------------------------

.. list-table::
   :header-rows: 1

   * - Target of the specification
     - Limit
     - Measured
     - Run
   * - Core clock ``clk``
     - 1.25 GHz (0.800 ns)
     - setup slack +55.7 ps (tile), +54.1 ps (top), SS with 5% OCV
     - ``signoff-5``, ``signoff-full-8``
   * - Hold at SS and FF
     - 8 ps uncertainty
     - +7.7 ps (tile), +8.4 ps (top), both at FF
     - ``signoff-5``, ``signoff-full-8``
   * - Flat timing across the levels
     - no negative slack
     - setup +42.4 ps, hold +9.6 ps
     - ``make flat-timing-1250``
   * - Port budgets
     - 420 ps in, 470 ps out, 4.5 ns register port
     - met; stream valid +54.1 ps setup
     - ``signoff-full-8``
   * - Port registers near the mean
     - 40 ps
     - 34.0 ps; the row registers are clocked apart on purpose, 15.1 to 36.0 ps ahead at SS (project bound 5 to 45 ps)
     - ``signoff-full-8``, ``make check-row-lead-1250``
   * - Macro clock pins
     - slew at most 100 ps at SS, ahead of the registers
     - 43 to 61 ps at SS; 27.3 to 43.8 ps ahead of the mean at SS, 16.8 to 32.2 ps at FF
     - ``make check-row-lead-1250``
   * - Drop-in
     - outline, pins and pin order of the 1.06 GHz levels
     - ``frozen`` passes at both levels
     - ``signoff-5``, ``signoff-full-8``
   * - Throughput
     - one row a cycle in every tile
     - 1 row a cycle
     - ``signoff-full-8``
   * - Latency, syndrome in to event out
     - at most 13 cycles
     - 9 cycles
     - ``signoff-full-8``
   * - Tile utilization
     - 62%
     - 62% at the floorplan, 67.7% placed with the spares
     - ``make check-floorplan-tile-1250``, ``signoff-5``
   * - Top channels
     - at most 10 um
     - 9.90 um widest
     - ``make check-channels-1250``
   * - Outlines
     - tile at most 5,900 um2, top at most 96,000 um2
     - 5,870 um2 and 95,308 um2
     - ``signoff-5``, ``signoff-full-8``
   * - SLVT share
     - at most 32% of cells
     - 5.3% of all levels' cells (tile 4.4%, top 11.1%)
     - ``make check-vt-1250``
   * - Skew within the tile
     - 80 ps
     - 15.8 ps
     - ``make check-skew-1250``
   * - Skew across the hierarchy
     - 100 ps
     - 75.4 ps at SS over registers, 84.6 ps with the macros, early rows and spare flops counted
     - ``make check-skew-1250``
   * - Tile budgets against the top's part
     - each part within its budget
     - 10 of 10 groups, least margin +3.4 ps
     - ``make check-budgets-1250``
   * - Static IR drop at 1.25 times virus power, every instance
     - 3% per rail
     - 1.27% worst (band 7, VDD)
     - ``make ir-instances-1250``
   * - IR drop of each level at virus power
     - 0.4% tile, 2.0% top
     - 0.25% (tile), 1.45% (top)
     - ``signoff-5``, ``signoff-full-8``
   * - Power at ``workload`` and ``peak``
     - none
     - 13.47 and 14.94 mW a tile, 262.3 and 273.5 mW in all (estimates), of which the spares 0.64 mW
     - ``signoff-5``, ``signoff-full-8``, ``make power-breakdown-1250``
   * - Leakage
     - none
     - 0.026 mW a tile, 2.11 mW in all
     - ``signoff-5``, ``signoff-full-8``
   * - Spare cells
     - 1% to 2% of each level's cells, every register within 20 um (tile) and 40 um (top) of a complete cluster
     - 364 a level, 1.62% (tile) and 1.39% (top); worst 17.1 and 34.6 um; every input tied, every output open
     - ``make check-spares-1250``
   * - Size
     - about 218,000 cells as placed
     - 202,386 without the spares (22,076 a tile, 25,778 of the top's own)
     - ``make check-vt-1250``, ``make check-spares-1250``
   * - BIST on the final netlist
     - passes
     - ``bist_pass`` and ``bist_fault`` pass at both levels
     - ``signoff-5``, ``signoff-full-8``
   * - Scan
     - every flop on a chain
     - 8 chains a tile (775 or 776), 65 at the top (811 to 828, and 83); the 56 spare flops of each level out of the chains
     - ``make scan-shift-tile-1250 scan-shift-1250``
   * - Four-state reset check
     - no control output unknown after reset
     - 0 errors
     - ``make xcheck-1250``
   * - Coverage and mutants
     - 90%; 85% and 70%
     - 100% of lines and branches; 29 of 30 and 19 of 20 at the top, 29 of 30 at the tile
     - ``signoff-full-8``, ``signoff-5``
   * - Planted faults of the reviews
     - each caught
     - 12 of 12 at the top, 5 of 5 at the tile
     - ``signoff-full-8``, ``signoff-5``
   * - Equivalence
     - proved
     - the tile's placed netlist; ``equiv`` of each level passes with the spares
     - ``make equivalence-tile-1250``, ``signoff-5``, ``signoff-full-8``
   * - DRC and LVS
     - no error class beyond a stock block's
     - pass at both levels
     - ``signoff-5``, ``signoff-full-8``

Goals against release 1.3
-------------------------

Those on figures of the sign-off command are ``[[goal]]`` entries of the
grade's configurations; the others are the project's own checks, each seen
failing on a bad input.

.. list-table::
   :header-rows: 1

   * - Goal
     - Limit
     - Release 1.3
     - Release 1.4
     - Run
   * - Hold cells on the row inputs
     - at most 900
     - 418
     - 879 (416 added, 463 input buffers swapped for delay cells)
     - ``make check-goals-1250``
   * - Hold cells at the top
     - at most 1,500
     - 552
     - 1,031
     - ``make check-goals-1250``
   * - Setup at SS, top
     - at least +40 ps
     - +49.0 ps
     - +54.1 ps
     - ``signoff-full-8`` (``goals``)
   * - Setup at SS, tile
     - at least +35 ps
     - +40.5 ps
     - +55.7 ps
     - ``signoff-5`` (``goals``)
   * - Hold at FF, both levels
     - no less than +7.3 ps
     - +8.0 ps, +9.0 ps
     - +8.4 ps, +7.7 ps
     - ``signoff-full-8``, ``signoff-5`` (``goals``)
   * - Flat timing setup
     - no less than +28.0 ps
     - +37.3 ps
     - +42.4 ps
     - ``make flat-timing-1250``
   * - Top's own cells as placed, without the spares
     - at most 26,500
     - 25,402
     - 25,778
     - ``make check-goals-1250``
   * - Power at ``workload``, with the spares
     - at most 264.1 mW
     - 261.9 mW
     - 262.3 mW
     - ``signoff-full-8`` (``goals``)
   * - Macro clock slew at SS
     - at most 100 ps
     - 205.7 ps
     - 60.9 ps
     - ``make check-row-lead-1250``
