Release 1.3
===========

Release 1.3 is commit b513f26. It re-implements the top of the 1.25 GHz
grade with the early row clock (Recovery record of release 1.3 in runs/)
and leaves the grade's tile and releases 1.0 and 1.1 as they were. It was
built from a fresh clone of that commit beside the locked limits, with an
empty build folder, in three steps: ``make signoff SIGNOFF_FLAGS=--record``,
which rebuilt the 1.06 GHz tile and top to GDS, applied the 1.1 ECO, built
both grade levels and ran the sign-off command and the own checks, then
``make handoff`` and ``make handoff-1250``, then ``signoff run --release``
on both grade levels, each into its own folder. Every step passed.

Verdicts
--------

::

    make signoff, tile:           SIGNOFF PASS predecoder_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, record
    make signoff, 1.0 top:        SIGNOFF PASS predecoder: 30 passed; not applicable: frozen, antenna, rebuilt, record
    make signoff, ECO'd top:      SIGNOFF PASS predecoder_eco: 31 passed; not applicable: antenna, rebuilt, record
    make signoff, grade tile:     SIGNOFF PASS predecoder_tile_1250: 29 passed; not applicable: macros, antenna, rebuilt, levels, record
    make signoff, grade top:      SIGNOFF PASS predecoder_1250: 31 passed; not applicable: antenna, rebuilt, record
    make signoff, in all:         35 passed, 0 failed (5 sign-off runs, 4 own checks of the tile, 8 of the ECO'd top, 18 of the grade)
    make handoff:                 57 files, commit b513f26, clean tree
    make handoff-1250:            58 files, commit b513f26, clean tree
    --release, grade tile:        SIGNOFF PASS predecoder_tile_1250: 30 passed; not applicable: macros, antenna, rebuilt, levels
    --release, grade top:         SIGNOFF PASS predecoder_1250: 32 passed; not applicable: antenna, rebuilt

``--record`` wrote runs/signoff.csv unchanged, and the release runs
compared all 19 and 20 figures with that file and found each equal, with
the grade top's six goals met. The checkout stayed clean. The planted faults were caught in every run: 5 of 5 at the tile,
7 of 7 at the 1.0 top, 5 of 5 of the ECO, 5 of 5 at the grade tile and
12 of 12 at the grade top.

Figures
-------

The final DEF of every level has the same checksum as in the runs that the
records name: ``signoff-9``, ``signoff-full-9`` and ``signoff-eco-4`` for
the 1.06 GHz levels, ``signoff-3`` for the grade's tile and
``signoff-full-5`` for the grade's top. Every figure of runs/signoff.csv
and of the recovery record therefore holds.

==================================== =================== ===================
Figure                               Grade tile          Grade top
==================================== =================== ===================
setup slack, SS                      +40.5 ps            +49.0 ps
hold slack, FF                       +9.0 ps             +8.0 ps
power at ``workload`` (estimate)     13.47 mW            261.9 mW
cells as placed                      22,134              25,402 own
hold cells                           719                 552 (418 on the row inputs)
planted faults                       5 of 5              12 of 12
==================================== =================== ===================

The grade's own checks gave: flat timing +37.3 ps setup and +8.2 ps hold,
skew 12.9 ps in the tile and 79.0 ps across the hierarchy with the early
row registers and the macros counted, the row registers 17.8 to 40.3 ps
ahead of the mean at SS and 9.1 to 26.8 ps at FF, SLVT 4.5% of 202,474
cells, widest channel 9.90 um, every scan chain shifting (tile chains 775
or 776, top 811 to 828 and 83), the four-state reset check clean, the
placed tile proved equal to the RTL, the tile's budgets held on 10 of 10
groups, peak power 14.93 mW a tile and 273.0 mW in all, and the drop at
every instance 1.25% at worst (band 7, VDD). The bad inputs of the budget
check and the lead check failed as they must. The own checks of the tile
and of the ECO'd top gave the figures of release 1.1.

CI
--

``.ci/run`` on a fresh clone of c2e521e (later than the release commit by
records, the recovery record and the README's picture only) with an empty
``HOME`` passed 28 of 28 steps in 14 min 46 s, while the release run shared
the machine. The new bad inputs of the goal check, the flat timing goal,
the skew check's open output and loaded driver, and the power breakdown
are among them.

Caveats
-------

The grade's top of release 1.2 is no longer built at the head of main. It
is rebuilt by ``make signoff`` at its own commit, 02fd711.
