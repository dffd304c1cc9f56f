Release 1.2
===========

Release 1.2 is commit 02fd711. It adds the 1.25 GHz grade of both levels
(grade record in runs/) and leaves releases 1.0 and 1.1 as they were. It
was built from a fresh clone of that commit with an empty build folder, in
three steps: ``make signoff SIGNOFF_FLAGS=--record``, which rebuilt the
1.06 GHz tile and top to GDS, applied the 1.1 ECO, built both grade levels
and ran the sign-off command and the own checks, then ``make handoff`` and
``make handoff-1250``, then ``signoff run --release`` on both grade levels,
each into its own folder. Every step passed.

Verdicts
--------

::

    make signoff, tile:           SIGNOFF PASS predecoder_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, record
    make signoff, 1.0 top:        SIGNOFF PASS predecoder: 30 passed; not applicable: frozen, antenna, rebuilt, record
    make signoff, ECO'd top:      SIGNOFF PASS predecoder_eco: 31 passed; not applicable: antenna, rebuilt, record
    make signoff, grade tile:     SIGNOFF PASS predecoder_tile_1250: 29 passed; not applicable: macros, antenna, rebuilt, levels, record
    make signoff, grade top:      SIGNOFF PASS predecoder_1250: 31 passed; not applicable: antenna, rebuilt, record
    make signoff, in all:         29 passed, 0 failed (5 sign-off runs, 4 own checks of the tile, 8 of the ECO'd top, 12 of the grade)
    make handoff:                 57 files, commit 02fd711, clean tree
    make handoff-1250:            58 files, commit 02fd711, clean tree
    --release, grade tile:        SIGNOFF PASS predecoder_tile_1250: 30 passed; not applicable: macros, antenna, rebuilt, levels
    --release, grade top:         SIGNOFF PASS predecoder_1250: 32 passed; not applicable: antenna, rebuilt

``--record`` wrote runs/signoff.csv unchanged, and the release runs
compared all 19 and 20 figures with that file and found each equal. The
checkout stayed clean. The planted faults were caught in every run: 5 of 5 at the tile,
7 of 7 at the 1.0 top, 5 of 5 of the ECO, 5 of 5 at the grade tile and
12 of 12 at the grade top.

Figures
-------

The final DEF of every level has the same checksum as in the runs that the
records name: ``signoff-8``, ``signoff-full-8`` and ``signoff-eco-3`` for
the 1.06 GHz levels, and ``signoff-2`` and ``signoff-full-2`` for the
grade. Every figure of runs/signoff.csv, of the ECO record and of the grade
record therefore holds.

==================================== =================== ===================
Figure                               Grade tile          Grade top
==================================== =================== ===================
setup slack, SS                      +40.5 ps            +26.2 ps
hold slack, FF                       +9.0 ps             +7.3 ps
power at ``workload`` (estimate)     13.47 mW            264.1 mW
cells as placed                      22,134              29,125 own
coverage, lines and branches         100%, 100%          100%, 100%
mutants, all and control             29 of 30, 20 of 20  29 of 30, 19 of 20
mutants at the release               29 of 30, 19 of 20  29 of 30, 19 of 20
planted faults                       5 of 5              12 of 12
==================================== =================== ===================

The grade's own checks gave: flat timing +28.0 ps setup and +7.3 ps hold,
skew 12.9 ps in the tile and 33.6 ps over the hierarchy (79.6 ps with the
macros), SLVT 4.4% of 206,197 cells, widest channel 9.90 um, every scan
chain shifting (tile chains 775 or 776, top 811 to 828 and 83), the
four-state reset check clean, the placed tile proved equal to the RTL, peak
power 14.93 mW a tile and 274.7 mW in all, and the drop at every instance
1.26% at worst (band 7, VDD). The own checks of the tile and of the ECO'd
top gave the figures of release 1.1.

CI
--

``.ci/run`` on a fresh clone of 72d9faa (the release commit's parent, which
differs from it only in one line of a run record) with an empty ``HOME``
passed 23 of 23 steps in 16 min 16 s, while the first release run shared
the machine. The grade's lock and design checks, its early runs and the
grade tile's floorplan check are among them.

Caveats
-------

A first release run from a clone outside the project's parent folder had
the sign-off command's ``lock`` check not applicable, since no locked copy
was beside it. It was stopped after the tile and the release was run again
from a clone beside the lock, where ``lock`` passed at every level.
