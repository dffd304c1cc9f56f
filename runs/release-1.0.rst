Release 1.0
===========

Release 1.0 is commit 9820e33. It was built from a fresh
clone of that commit with an empty build folder, in three steps:
``make signoff SIGNOFF_FLAGS=--record``, then ``make handoff``, then
``signoff run signoff/NAME.toml --release`` at both levels, each into its
own folder. Every step passed. The whole runs are ``signoff-6`` (tile)
and ``signoff-full-6`` (top) in the table of runs, and the release runs
``release-1.0`` of each level.

Verdicts
--------

::

    make signoff, tile:   SIGNOFF PASS predecoder_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, record
    make signoff, top:    SIGNOFF PASS predecoder: 30 passed; not applicable: frozen, antenna, rebuilt, record
    make signoff, own checks: 12 passed, 0 failed
    make handoff:         57 files, commit 9820e33, clean tree
    --release, tile:      SIGNOFF PASS predecoder_tile: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels
    --release, top:       SIGNOFF PASS predecoder: 31 passed; not applicable: frozen, antenna, rebuilt

In the whole runs ``record`` is not applicable, because ``--record``
writes the figures instead of comparing them. It wrote runs/signoff.csv
unchanged. The release runs compared all 19 and 20 figures with that file
and found each equal. The planted faults of the design review were caught
in every run, 5 of 5 at the tile and 7 of 7 at the top.

Figures
-------

The layouts are the same as those of ``signoff-5`` and ``signoff-full-5``
(commit 53f9ecd). The final DEF and netlist of both levels, and the
synthesized tile, have the same checksums as there, so every figure of
runs/signoff.csv holds.

==================================== =================== ===================
Figure                               Tile                Top
==================================== =================== ===================
setup slack, SS                      +56.657 ps          +71.993 ps
hold slack, FF                       +9.092 ps           +6.841 ps
power at ``workload`` (estimate)     11.458 mW           222.68 mW
synthesized cells                    19,166              15,383
cells as placed                      21,793              22,379 own
die area                             5,870.3 um2         95,308 um2
                                     (goal 5,900)        (goal 96,000)
rows a cycle, latency                1, 9 cycles         1, 9 cycles
coverage, lines and branches         100%, 100%          100%, 100%
mutants, all and control (release)   29 of 30, 19 of 20  29 of 30, 19 of 20
planted faults                       5 of 5              7 of 7
==================================== =================== ===================

The own checks gave the figures of the earlier runs to the last digit:
flat timing +56.7 ps setup and +8.8 ps hold, skew 12.0 ps in the tile and
37.3 ps over the hierarchy (89.7 ps with the macros), SLVT 1.4% of
196,723 cells, tile utilization 62% at the floorplan and 65.0% placed,
widest channel 9.90 um, every scan chain shifting, and the drop at every
instance 1.084% at worst (band 7, VDD) with the tiles resolved over their
outlines.

Hand-off set
------------

``make handoff`` wrote ``build/handoff`` with its manifest
(``MANIFEST.rst`` and ``SHA256SUMS``). The views are:

==================== ================================================ ================================================
View                 Tile (``predecoder_tile/``)                      Top (``predecoder/``)
==================== ================================================ ================================================
GDS                  ``predecoder_tile.gds``                          ``predecoder.gds``, tiles merged, macros as
                                                                      empty cells
DEF                                                                   ``predecoder.def``
LEF abstract         ``predecoder_tile.lef``                          ``predecoder.lef``, supply pins on the M9
                                                                      straps
Liberty              ``predecoder_tile_SS.lib``, ``_TT``, ``_FF``     ``predecoder_SS.lib``, ``_TT``, ``_FF``
SPEF                 ``predecoder_tile_SS.spef``, ``_TT``, ``_FF``    ``predecoder_SS.spef``, ``_TT``, ``_FF``
netlist with scan    ``predecoder_tile.v``                            ``predecoder.v``
SDC of each mode     ``predecoder_tile_func.sdc``, ``_shift.sdc``     ``predecoder_func.sdc``, ``_shift.sdc``
constraint sources   ``constraints/`` (7 files)                       ``constraints/`` (10 files)
drop maps                                                             ``ir/instance_0.png`` to ``_7``, the same as
                                                                      ``.csv``, and ``ir/summary.tsv``
==================== ================================================ ================================================

The manifest names ``signoff-5`` and ``signoff-full-5`` as the table's
records of the judged layouts, since it looks them up by the sources of
each run, and the sources of those rows and of this release are the same.
The top's views and both levels' mode SDCs were built after the whole
runs and were not judged by them.

Open
----

- Power and drop rest on the macros' typical-only timing view, the
  bench's own macro model and the specification's 4 mW a macro, so they
  are estimates.
- Survivors: mutant 9 at the tile, 13 and 92 at the top (RTL freeze
  record), and at a release mutant 97 at the tile, which the tile's own
  bench catches but a release does not count (Release bars on the
  signed-off layouts).
- The three SPEF corners carry the same RC, since the kit's extraction
  rules have one RC model.
- Hold at FF has the least margin, +6.8 ps at the top.
- The kit has no antenna rules, so antennas were not checked.
- The sign-off command's own drop check of the top takes each tile as
  one node. The resolved figures come from the project's own check (Drop
  at every tile instance, resolved over each outline).
