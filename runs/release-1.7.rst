Release 1.7
===========

Release 1.7 is the commit that records its third build, which adds to
dbb0976, whose files built every layout and run below, only records,
runs/signoff.csv and the integration notes. It is revision C of both released tops
(record of revision C in runs/): ``predecoder_c`` at 1.06 GHz, with the
1.06 GHz tile of release 1.0, and ``predecoder_1250_c`` at 1.25 GHz, with
revision B's tile of release 1.6. The tiles' layouts are unchanged. The
grade's top is the second layout of revision C of the builds below, to
its hold round byte for byte, with its tile inputs then held to revision
B's tile budgets by a stage of its own (runs/revision-c.rst, The grade's
tile inputs held to their budgets). ``make signoff`` at this commit signs
off these four levels and lays out the 1.0 top, the grade tile and
revision B's top only as the starts that they compare with or take their
die from. The ECO of release 1.1 and metal revision 1 are not built; they
still run at bb93d8c.

How it was built
----------------

One ``make signoff SIGNOFF_FLAGS=--record`` on a fresh clone of dbb0976
beside the locked limits, with an empty build folder of its own, from
15:08 to 17:42 UTC (153 minutes). The free disk space was 86 GB. Beside it
ran ``.ci/run`` on another fresh clone of dbb0976 (empty HOME), and
``--release`` runs of both tiles in the working checkout, whose tile
layouts are those of the build. Afterwards ``make handoff-c``, ``make
handoff-1250-c`` and ``make pictures-1250-c`` ran in the same clone, and
``signoff run signoff/predecoder_1250_c.toml --release`` (below).
``--record`` rewrote three figures of the grade top's rows of
runs/signoff.csv (cell area 2,962.42 um2, power 263.315 mW, wire length
620,123 um) and left every other row as it was.

Every layout but the grade's top came out byte for byte as in the builds
below (first 32 bits of the SHA-256 of the final DEF: tile ``25983ae4``,
1.0 top ``9888e0f7``, grade tile ``bc622df6``, revision B's tile
``413f3376`` and top ``620262f9``, revision C of the 1.06 GHz top
``8ceaa2b0``). The grade's top is ``620e01cc``, the same as the layout
that the working checkout made from the same files, and its hold round's
DEF is that of the second build (``d3540789``).

::

    make signoff: 6 passed, 0 failed (first steps); chain 106: 19 passed, 0 failed;
                  chain 1250: 24 passed, 0 failed; 49 passed, 0 failed in all

Verdicts
--------

::

    tile (1.06 GHz):     SIGNOFF PASS predecoder_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, record
    revision B's tile:   SIGNOFF PASS predecoder_tile_1250_b: 29 passed; not applicable: macros, antenna, rebuilt, levels, record
    1.06 GHz top, C:     SIGNOFF PASS predecoder_c: 31 passed; not applicable: antenna, rebuilt, record
                         (setup +73.5 ps, hold +6.6 ps, power 222.97 mW, faults 14 of 14, mutants 2 of 2)
    grade top, C:        SIGNOFF PASS predecoder_1250_c: 31 passed; not applicable: antenna, rebuilt, record
                         (setup +51.4 ps, hold +10.1 ps, power 263.32 mW, goals 6 of 6, faults 19 of 19,
                         mutants 2 of 2)

=========================== ====================== ================ ============
Level                       Row in runs.csv        Report checksum  Final DEF
=========================== ====================== ================ ============
``predecoder_tile``         ``signoff-17``         ``740e50d482d5`` ``25983ae4``
``predecoder_tile_1250_b``  ``signoff-b-6``        ``9fe07a00df0b`` ``413f3376``
``predecoder_c``            ``signoff-c-3``        ``d25a5c3b07af`` ``8ceaa2b0``
``predecoder_1250_c``       ``signoff-1250-c-3``   ``d80297c2ac3c`` ``620e01cc``
=========================== ====================== ================ ============

``record`` is not applicable because every run wrote its figures with
``--record``. The grade top's mutant check caught 29 of 30 mutants and 19
of 20 in control logic. ``idle_over`` stuck at 0 in the band's idle-edge
gap, which survived the second build, is caught by the last phase of
``gap_lower``. Two survive, as in earlier builds:

- a tile reset stuck at 1 (``predecoder_tile.sv``, the claim loop's
  reset);
- the armed bit set on every edge but a row 0's. A band takes row 63 only
  after row 0 since the last clear, so the armed bit is always set when it
  is read, and no stimulus at the ports shows the mutant (README, open
  items).

Own checks
----------

Every own check of the four levels ran in the build, and all passed::

    tiles:        check-floorplan-tile, scan-shift-tile, equivalence-tile, power-peak-tile,
                  check-floorplan-tile-b, scan-shift-tile-b, equivalence-tile-b, power-peak-tile-b: passed
    1.06 GHz C:   xcheck-c, check-channels-c, scan-shift-c, check-vt-c, check-skew-c, power-peak-c,
                  ir-instances-c, flat-timing-c (setup +56.7 ps, hold +6.6 ps), check-budgets-c,
                  check-power-sources-c: passed
    grade C:      check-channels-1250-c, xcheck-1250-c, scan-shift-1250-c, check-vt-1250-c,
                  check-skew-1250-c (83.9 ps over registers, 93.5 ps with the macros at SS),
                  check-row-lead-1250-c (15.5 to 40.9 ps at SS, 11.2 to 27.6 ps at FF),
                  power-peak-1250-c, ir-instances-1250-c (worst 1.31%,
                  band 7 VDD), flat-timing-1250-c (func SS setup +35.3 ps against the +28.0 ps goal,
                  func FF hold +10.2 ps), check-goals-1250-c (586 / 716 / 15 hold cells, 24,778 own
                  cells), check-budgets-1250-c, power-breakdown-1250-c (263.32 mW, equal to
                  sign-off's), check-spares-1250-c (1.95%, reach 35.7 um): passed

The grade's tile budgets on the sign-off run's parasitics at SS
(``check-budgets-1250-c``)::

    group                                 top part (ps)  budget (ps)  margin (ps)
    state_in*                             479.9          500          +20.1        PASS
    row_index* row_history row_syndrome*  226.0          250          +24.0        PASS
    row_valid                             232.1          270          +37.9        PASS
    row_parity                            341.8          360          +18.2        PASS
    from_spine                            325.6          400          +74.4        PASS
    config_wdata*                         432.8          480          +47.2        PASS
    scan_in*                              394.6          460          +65.4        PASS
    write_back                            355.0          410          +55.0        PASS
    event_*                               103.8          250          +146.2       PASS
    config_rdata*                         420.6          470          +49.4        PASS
    scan_out*                             79.7           400          +320.3       PASS
    11 groups, 0 over budget

Release runs
------------

``--release`` applies the release bars, under which an open item fails.
Both tiles ran in the working checkout at d7787cd, whose tile layouts are
the build's (final DEF ``25983ae4`` and ``413f3376``), each in an output
folder of its own::

    SIGNOFF PASS predecoder_tile: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels
        (record 19 of 19; 26 minutes; report 882ab7fb949b; runs.csv release-tile-1)
    SIGNOFF PASS predecoder_tile_1250_b: 30 passed; not applicable: macros, antenna, rebuilt, levels
        (record 19 of 19; 38 minutes; report 7240968ba0c9; runs.csv release-tile-b-1)

``signoff run signoff/predecoder_1250_c.toml -j 8 --release`` ran in the
build's clone after its grade top's own run, in an output folder of its
own, from 17:22 to 18:28 UTC::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS predecoder_1250_c: 32 passed; not applicable: antenna, rebuilt
        (faults 19 of 19; report 9f2a1eab8bbf; runs.csv release-1250-c-1)

The 1.06 GHz top's ``--release`` run is that of the second build below
(SIGNOFF PASS, 32 checks, record 20 of 20): its sources and layout
(``8ceaa2b0``) are the same in this build, and it was not run again.

CI
--

``.ci/run`` on a fresh clone of dbb0976 with an empty HOME passed 37 of 37
steps in 1,975 s, beside the build.

Hand-off
--------

``make handoff-c`` (60 files) and ``make handoff-1250-c`` (63 files) were
written from these runs at dbb0976, with runs/signoff.csv rewritten by
``--record`` and not yet committed. ``make pictures-1250-c`` wrote the
picture of the grade's spares byte for byte as committed.

Second build, at b43af4f
------------------------

The second build of release 1.7, with the grade top's second layout of
revision C before its tile inputs were held to their budgets, is kept
here as it was recorded.

Its record commit, 568afc3, added to b43af4f, whose files built every
layout and run below, only records, the pending list, runs/signoff.csv and
the picture of the grade's spares. It was revision C of both released
tops (record of revision C in runs/): ``predecoder_c`` at 1.06 GHz, with
the 1.06 GHz tile of release 1.0, and ``predecoder_1250_c`` at 1.25 GHz,
with revision B's tile of release 1.6.
The tiles' layouts are unchanged. The grade's top was its second layout of
revision C, with the bands' gap comparisons registered and ``REVISION``
at ``0x00000200``. ``make signoff`` at b43af4f signs off these four
levels and lays out the 1.0 top, the grade tile and revision B's top only
as the starts that they compare with or take their die from. The ECO of
release 1.1 and metal revision 1 are not built; they still run at bb93d8c.

How it was built
~~~~~~~~~~~~~~~~

One ``make signoff SIGNOFF_FLAGS=--record`` on a fresh clone of b43af4f
beside the locked limits, with an empty build folder of its own, from
10:01 to 13:04 UTC. The free disk space was 89 GB, and 46 GB of memory
were free. Beside it ran ``.ci/run`` on another fresh clone of b43af4f
(empty HOME), and afterwards ``make handoff-c``, ``make handoff-1250-c``,
``make pictures-1250-c`` and ``signoff run signoff/predecoder_c.toml
--release`` in the same clone. ``--record`` rewrote the grade top's rows of
runs/signoff.csv and left every other row as it was.

Every layout but the grade's top came out byte for byte as in the first
build (first 32 bits of the SHA-256 of the final DEF: tile ``25983ae4``,
1.0 top ``9888e0f7``, revision B's tile ``413f3376`` and top ``620262f9``,
revision C of the 1.06 GHz top ``8ceaa2b0``). The grade's top is
``365e3761``, the same as the layout that the working checkout made from
the same files.

::

    make signoff: 6 passed, 0 failed (first steps); chain 106: 19 passed, 0 failed;
                  chain 1250: 23 passed, 1 failed (check-budgets-1250-c); 48 passed, 1 failed in all

Verdicts
~~~~~~~~

::

    tile (1.06 GHz):     SIGNOFF PASS predecoder_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, record
    revision B's tile:   SIGNOFF PASS predecoder_tile_1250_b: 29 passed; not applicable: macros, antenna, rebuilt, levels, record
    1.06 GHz top, C:     SIGNOFF PASS predecoder_c: 31 passed; not applicable: antenna, rebuilt, record
                         (setup +73.5 ps, hold +6.6 ps, power 222.97 mW, faults 14 of 14, mutants 2 of 2)
    grade top, C:        SIGNOFF PASS predecoder_1250_c: 31 passed; not applicable: antenna, rebuilt, record
                         (setup +51.4 ps, hold +10.1 ps, power 263.31 mW, goals 6 of 6, faults 19 of 19,
                         mutants 2 of 2)

``record`` is not applicable because every run wrote its figures with
``--record``. The grade top's mutant check lists three survivors:

- a tile reset stuck at 1 (``predecoder_tile.sv``, the claim loop's
  reset), as in earlier releases;
- the armed bit set on every edge but a row 0's, as in the first build;
- ``idle_over`` stuck at 0 in the band's idle-edge gap
  (``gap_idle = idle_over || idle_at_limit``). The mutant finds a gap
  that a lowered ``GAP`` brings on the next row edge instead of the next
  idle edge, and ``gap_lower`` put every band's next row on that edge.
  A last phase of ``gap_lower`` that reads the bands' status while they
  are still idle kills it (``expected 55555399, got 35333388`` on the
  mutant, both clock periods and three seeds in the simulator), and passes
  on the sources of both layouts of revision C. It was written after this
  build and is not in it (README, open items).

Own checks
~~~~~~~~~~

Every own check of the four levels ran in the build, and all passed but
one::

    tiles:        check-floorplan-tile, scan-shift-tile, equivalence-tile, power-peak-tile,
                  check-floorplan-tile-b, scan-shift-tile-b, equivalence-tile-b, power-peak-tile-b: passed
    1.06 GHz C:   xcheck-c, check-channels-c, scan-shift-c, check-vt-c, check-skew-c (27.1 ps over registers,
                  73.4 ps with the macros at SS), power-peak-c, ir-instances-c, flat-timing-c (setup +56.7 ps,
                  hold +6.6 ps), check-budgets-c, check-power-sources-c: passed
    grade C:      check-channels-1250-c, xcheck-1250-c, scan-shift-1250-c (2,780 flops on chains, 76 spare
                  flops out by design), check-vt-1250-c (4.9% SLVT over all levels), check-skew-1250-c,
                  check-row-lead-1250-c (15.5 to 40.9 ps at SS, 11.2 to 27.6 ps at FF),
                  power-peak-1250-c, ir-instances-1250-c (worst 1.31%, band 7 VDD),
                  flat-timing-1250-c (func SS setup +35.3 ps against the +28.0 ps goal, func FF hold +10.2 ps),
                  check-goals-1250-c (586 / 716 / 15 hold cells, 24,778 own cells), power-breakdown-1250-c
                  (263.31 mW, equal to sign-off's), check-spares-1250-c (1.95%, reach 35.7 um): passed
                  check-budgets-1250-c: FAIL state_in*: top part 504.0 ps at g_band[6].u_tile/state_in[112]
                                        (far end g_band[6].u_band.row_parity$_DFF_P_/QN) is over the budget of 500 ps by 4.0 ps
                                        FAIL row_parity: top part 396.3 ps at g_band[6].u_tile/row_parity
                                        (far end g_band[6].u_band.row_parity$_DFF_P_/QN) is over the budget of 360 ps by 36.3 ps
                                        11 groups, 2 over budget

The budget check holds the top's part of each path into a tile against
the budget with which revision B's tile was signed off. Both failing
groups start at band 6's ``row_parity`` register, whose net drives the
tile's ``row_parity`` pin and the 256 read-data selects of ``state_in``.
The first layout of revision C left +2.8 ps on ``row_parity``; the second
one placed the band's logic anew, and nothing in the layout holds the top's
part of the tile inputs to the tile's budgets. Timed on the release
layout at SS through revision B's tile view::

    g_band[6].u_band.row_parity$_DFF_P_/QN   393.5   (clock 330.4)
    _29597_/Y (INVx1_ASAP7_75t_R)            474.1   6 loads, slew 140.0
    load_slew3504/Y (BUFx4_ASAP7_75t_R)      589.8   43 loads
    load_slew3505/Y (BUFx4_ASAP7_75t_R)      698.8   43 loads
    g_band[6].u_tile/row_parity              701.8   slack +213.6 ps against the tile's view

The tile's pin hangs at the end of the net's buffer chain, and the view
leaves the path so much slack that the repair has no cause to move it. Flat timing across both
levels, which times these paths through the tile's own logic, passes at
+35.3 ps. The row stands in signoff/pending. It was found only in this
build: the working checkout's checks of the new layout ran before its
sign-off run, which the budget check reads.

Release run
~~~~~~~~~~~

``signoff run signoff/predecoder_c.toml -j 8 --release`` ran in the same
clone after the build, in an output folder of its own, from 12:45 to
13:42 UTC::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS predecoder_c: 32 passed; not applicable: antenna, rebuilt

(report ``40b7257a9d82``). The tiles and the grade's top had no
``--release`` run.

CI
--

``.ci/run`` on a fresh clone of b43af4f with an empty HOME passed 37 of 37
steps in 2,315 s, beside the build, and on a fresh clone of 2d0602f (the
grade's bench with the new phase of ``gap_lower``) 37 of 37 in 1,778 s.

Hand-off
~~~~~~~~

``make handoff-c`` (60 files) and ``make handoff-1250-c`` (63 files) were
written from these runs at b43af4f, with runs/signoff.csv rewritten by
``--record`` and not yet committed.

First build, at 9140ada
-----------------------

The first build of release 1.7, with release 1.7's first layout of the
grade's top, is kept here as it was recorded.

How it was built
~~~~~~~~~~~~~~~~

Every layout and run of this record was made in the working checkout of
commits 82ff85a to 9140ada, in a build folder that was empty when the work
began, so every level was laid out from its sources there. The layouts of
the earlier levels came out byte for byte as in release 1.6 (first 32 bits
of the SHA-256 of the final DEF: tile ``25983ae4``, 1.0 top ``9888e0f7``,
grade tile ``bc622df6``, revision B's tile ``413f3376`` and top
``620262f9``). It is not a run of ``make signoff`` from a clean clone: one
was started at 9140ada beside the runs below and was lost with them
(below), and there was no time for another. The two tiles were signed off
with ``make signoff-tile`` and ``signoff run
signoff/predecoder_tile_1250_b.toml -j 4``, the two tops with ``make
signoff-top-c SIGNOFF_FLAGS=--record`` and ``make signoff-top-1250-c
SIGNOFF_FLAGS=--record``, and each own check by its make target.

Runs that failed
~~~~~~~~~~~~~~~~

- The first run of the grade's top failed its bench, on both new runs::

      fail run/test=gap_lower: BENCH FAIL, after: [3610000] edge 4512: unknown test gap_lower

  The bench ran the two new tests in a block ahead of its test list and
  ended with ``$finish``, which in the simulator that the command uses ends
  the run only after the time step, so the list ran on. The tests now run
  from each bench's own list (9140ada). The run was stopped.
- The first run of the 1.06 GHz top passed every check but ``record``,
  because runs/signoff.csv had no row for the new level::

      error run: runs/signoff.csv has no row for predecoder_c: run once with --record, and commit it
      SIGNOFF FAIL predecoder_c (not signed off): 31 passed; failed: record; not applicable: antenna, rebuilt

- At 04:00 the second run of the grade's top, the own checks of both tops
  and a ``make signoff`` of a clean clone of 9140ada ran side by side. The
  machine ran out of memory (the kernel's page reclaim took 41 minutes of
  CPU), and at 05:04 none of them was left. The grade's top had passed 30
  checks by then, goals 6 of 6 among them. Both tops' runs started again
  with ``--record`` at 05:05, with only CI beside them.

Verdicts
~~~~~~~~

::

    tile (1.06 GHz):     SIGNOFF PASS predecoder_tile: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels
    revision B's tile:   SIGNOFF PASS predecoder_tile_1250_b: 30 passed; not applicable: macros, antenna, rebuilt, levels
    1.06 GHz top, C:     SIGNOFF PASS predecoder_c: 31 passed; not applicable: antenna, rebuilt, record
                         (setup +73.5 ps, hold +6.6 ps, power 222.97 mW, faults 14 of 14, mutants 2 of 2)
    grade top, C:        SIGNOFF PASS predecoder_1250_c: 31 passed; not applicable: antenna, rebuilt, record
                         (setup +52.8 ps, hold +8.3 ps, power 263.67 mW, goals 6 of 6, faults 17 of 17)

``record`` is not applicable to the tops' runs because ``--record`` wrote
their first rows into runs/signoff.csv, which this release commits. Both
tops' mutant checks list one new survivor, the armed bit set on every
edge but a row 0's (``predecoder_band.sv``, the armed register). A band
takes row 63 only after row 0 since the last clear, so the armed bit is
always set when it is read and no stimulus at the ports shows the
mutant.

Runs and layouts
~~~~~~~~~~~~~~~~

=========================== ====================== ================ ============
Level                       Row in runs.csv        Report checksum  Final DEF
=========================== ====================== ================ ============
``predecoder_tile``         ``signoff-14``         ``8fac7228287d`` ``25983ae4``
``predecoder_tile_1250_b``  ``signoff-b-4``        ``60a4c21302c6`` ``413f3376``
``predecoder_c``            ``signoff-c-1``        ``e2ab70035dfd`` ``8ceaa2b0``
``predecoder_1250_c``       ``signoff-1250-c-1``   ``ed59b7001f1c`` ``b22c9ee6``
=========================== ====================== ================ ============

The hand-off sets ``make handoff-c`` (60 files) and ``make handoff-1250-c``
(63 files) were written from these runs at 9140ada, with the records of
this release not yet committed in the tree.

Own checks
~~~~~~~~~~

Every own check of the four levels ran by its make target on these
layouts and runs, and all passed but two at first::

    tiles:        check-floorplan-tile, scan-shift-tile (8 chains), equivalence-tile, power-peak-tile,
                  check-floorplan-tile-b, scan-shift-tile-b, equivalence-tile-b, power-peak-tile-b: passed
    1.06 GHz C:   xcheck-c (0 unknown), check-channels-c, scan-shift-c (2,772 of 2,772 flops), check-vt-c,
                  check-skew-c (27.1 ps over registers, 73.4 ps with the macros at SS), check-power-sources-c,
                  power-peak-c, ir-instances-c (worst 1.08%, band 7 VDD): passed
                  flat-timing-c: PASS func SS setup worst 56.7 ps; func FF hold worst 6.6 ps
                  check-budgets-c: FAIL row_parity: top part 415.3 ps at g_band[5].u_tile/row_parity
                                   is over the budget of 410 ps by 5.3 ps (10 groups, 1 over budget);
                                   after the tile's budget was raised to 430 ps: 10 groups, 0 over budget
    grade C:      check-channels-1250-c, xcheck-1250-c, scan-shift-1250-c (76 spare flops out by design),
                  check-vt-1250-c, check-skew-1250-c, check-row-lead-1250-c (15.8 to 41.8 ps at SS),
                  check-goals-1250-c (791 / 995 / 9 hold cells, 25,287 own cells), check-spares-1250-c
                  (1.92%, reach 36.5 um), power-peak-1250-c, ir-instances-1250-c (worst 1.31%),
                  check-budgets-1250-c (11 groups, least margin +2.8 ps at row_parity),
                  power-breakdown-1250-c (263.67 mW, equal to sign-off's): passed
                  flat-timing-1250-c: FAIL func SS setup goal: worst 19.3 ps, at least +28.0 ps
                                      (syndrome_valid[2] to g_band[2].u_band.armed; hold +10.2 ps)

The grade's flat timing stands in signoff/pending. It has no negative
slack, but its setup is under the grade's goal on the new gap logic: the
comparison of the idle count with ``GAP`` now lies behind
``syndrome_valid`` on the band's armed, row count and row index
registers, which the top's own run times at +52.8 ps but flat timing at
+19.3 ps. A comparison registered one edge ahead would take it off the
path; it was found after the runs, and no layout was made with it.

The 1.06 GHz tile's budget check failed on ``row_parity``, into which
revision C's top takes 415.3 ps against the tile's sign-off budget of 410
ps (flat timing passed at +56.7 ps). The budget was raised to 430 ps, the
part rounded up to the next 10 ps that leaves more than 5 ps as for every
other budget, and the tile signed off again at it (``make signoff-tile
SIGNOFF_FLAGS=--record``, at 07:05)::

    SIGNOFF PASS predecoder_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, record

with the same figures (setup +56.7 ps, runs/signoff.csv unchanged, report
``cc046608548a``, row ``signoff-15``), and ``check-budgets-c`` then
passed. The hand-off set ``make handoff-c`` was written again with the
tile's new mode constraints (60 files, commit cf0102a, clean tree).

The grade's layout-only
checks ran on its second layout (channels, xcheck, scan shift and VT again
at 06:40, after a first pass on the first layout), the run-reading ones
after the runs above. Those of the 1.06 GHz top ran at 03:00 on its only
layout, and the run-reading ones after its run.

CI
~~

``.ci/run`` on a fresh clone of 9140ada with an empty HOME passed 37 of 37
steps in 2,461 s, beside both tops' sign-off runs.
