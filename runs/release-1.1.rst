Release 1.1
===========

Release 1.1 is commit 0392273. It adds the overflow counts as an ECO on the
routed top of release 1.0 (ECO record in runs/). It was built from a fresh
clone of that commit with an empty build folder, in three steps: ``make
signoff SIGNOFF_FLAGS=--record``, which rebuilt release 1.0 to GDS, applied
the ECO and ran the sign-off command and the own checks, then ``make
handoff``, then ``signoff run --release`` on the tile and on the ECO'd top,
each into its own folder. Every step passed. The whole runs are
``signoff-8`` (tile), ``signoff-full-8`` (1.0 top) and ``signoff-eco-3``
(ECO'd top) in the table of runs, and the release runs ``release-1.1`` of
the tile and the ECO'd top.

Verdicts
--------

::

    make signoff, tile:          SIGNOFF PASS predecoder_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, record
    make signoff, 1.0 top:       SIGNOFF PASS predecoder: 30 passed; not applicable: frozen, antenna, rebuilt, record
    make signoff, ECO'd top:     SIGNOFF PASS predecoder_eco: 31 passed; not applicable: antenna, rebuilt, record
    make signoff, in all:        15 passed, 0 failed (3 sign-off runs, 4 own checks of the tile, 8 of the ECO'd top)
    make handoff:                57 files, commit 0392273, clean tree
    --release, tile:             SIGNOFF PASS predecoder_tile: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels
    --release, ECO'd top:        SIGNOFF PASS predecoder_eco: 32 passed; not applicable: antenna, rebuilt

``--record`` wrote runs/signoff.csv unchanged, and the release runs
compared all 19 and 20 figures with that file and found each equal. The
checkout stayed clean: the frozen table that make writes from the ECO's lists came out
equal to the committed one. The planted faults were caught in every run,
5 of 5 at the tile, 7 of 7 at the 1.0 top and 5 of 5 of the ECO.

Figures
-------

The final DEF of each level has the same checksum as in the runs that the
records name (``signoff-7``, the 1.0 layouts of 53f9ecd, and
``signoff-eco-2``), so every figure of runs/signoff.csv and of the ECO
record holds.

==================================== =================== =================== ===================
Figure                               Tile                1.0 top             ECO'd top
==================================== =================== =================== ===================
setup slack, SS                      +56.7 ps            +72.0 ps            +70.1 ps
hold slack, FF                       +9.1 ps             +6.8 ps             +7.4 ps
power at ``workload`` (estimate)     11.458 mW           222.68 mW           223.10 mW
cells as placed                      21,793              22,379 own          23,382 own
cells added, swept, moved            none                none                1,269, 266, 0
coverage, lines and branches         100%, 100%          100%, 100%          100%, 100%
mutants, all and control             29 of 30, 20 of 20  29 of 30, 19 of 20  29 of 30, 19 of 20
mutants at the release               29 of 30, 19 of 20  not run             29 of 30, 19 of 20
planted faults                       5 of 5              7 of 7              5 of 5
==================================== =================== =================== ===================

The own checks of the ECO'd top gave the figures of the ECO record: flat
timing +56.7 ps setup and +7.4 ps hold, skew 37.4 ps over the hierarchy
(89.8 ps with the macros), SLVT 1.5% of 197,726 cells, widest channel
9.90 um, every scan chain shifting (longest 846), the four-state reset check
clean, and the drop at every instance 1.084% at worst (band 7, VDD).

CI
--

``.ci/run`` on a fresh clone of 0392273 with an empty ``HOME`` passed 17 of
17 steps in 13 min 19 s, the ECO's lock, design and bench among them.

Caveats
-------

The manifest of the hand-off set names ``signoff-7`` and ``signoff-eco-2``
as the runs that judged the layouts, since they are the last sign-off rows
of the table of runs at 0392273. The release runs judged the same files.
