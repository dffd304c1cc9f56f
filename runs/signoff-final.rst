Sign-off of both levels from a clean build
==========================================

``make signoff SIGNOFF_FLAGS=--record`` rebuilt both levels from an empty
build folder on the tree of commit 53f9ecd: the tile from synthesis to GDS
and its views at SS, TT and FF, then the top with those views, then the
project's own checks. Each stage gave the same results as the earlier
runs on the same sources, to the last digit. The tile's whole run
(``signoff-4``) passed. The top's whole run (``signoff-full-3``) passed
every check but ``levels`` and ``record``, and these failed only because
the pending list still held their two rows from before the tile passed::

    FAIL  levels       1 of 2 items passed
          pending/predecoder_tile: nothing fails under the pending row predecoder:levels:predecoder_tile: remove the row
    FAIL  record       0 of 1 items passed
          pending/run: nothing fails under the pending row predecoder:record:run: remove the row

We removed both rows, so the pending list is now empty, and ran the top's
whole run again on the same layout (``signoff-full-4``)::

    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  levels       1 of 1 items passed
    PASS  goals        2 of 2 items passed
    SIGNOFF PASS predecoder: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

    SIGNOFF PASS predecoder_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

Both runs wrote their figures into ``runs/signoff.csv``.

The testbench then got a check of every ring-buffer write and a bench of
the tile at its own ports (see *RTL freeze*, Survivors after the freeze).
We ran both whole runs again on the same layouts with that testbench, at
commit 59ba184: ``signoff-5`` (tile) and ``signoff-full-5`` (top). Both
passed, with every figure in ``runs/signoff.csv`` unchanged, and only the
mutant counts below moved::

    PASS  mutants      2 of 2 items passed, 1390 s
    PASS  drc          3 of 3 items passed, 1518 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS predecoder: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS predecoder_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

Timing
------

Worst slack of each mode and corner, with 5% OCV, 30 ps setup and 8 ps
hold uncertainty, on extracted parasitics. At the top the tiles are timed
through their Liberty views.

======= ====== ============ ============ ============ ===========
Level   Mode   Setup SS     Hold SS      Hold TT      Hold FF
======= ====== ============ ============ ============ ===========
tile    func   +56.7 ps     +33.6 ps     +22.1 ps     +9.1 ps
tile    shift  +9113.7 ps   +33.6 ps     +22.1 ps     +9.1 ps
top     func   +80.6 ps     +29.4 ps     +17.2 ps     +6.8 ps
top     shift  +72.0 ps     +29.4 ps     +17.2 ps     +6.8 ps
======= ====== ============ ============ ============ ===========

::

    setup/func/SS   0.056657 ns, check[113].unit.time_like$_DFF_P_/QN to event_counting.group_count[7][3]$_DFF_P_/D
    hold/func/FF    0.009092 ns, compactor.data_7[87]$_SDFF_PP0_/QN to row_write_back.write_unclaimed[82]$_DFF_P_/SI
    setup/func/SS   0.080585 ns, g_band[5].u_band.band_reset_n$_DFF_P_/QN to g_band[5].u_tile/rst_n
    setup/shift/SS  0.071993 ns, rst_n to u_core_reset_sync.u_sync.first_stage$_DFF_P_/D
    hold/func/FF    0.006841 ns, scan_in[0] to g_band[0].u_tile/scan_in[0]

The top's worst setup in ``shift`` is the core reset pin into its
synchronizer, which the shift mode times at the 10 ns scan clock with
the same pin budget as every other unbudgeted port.

Power, drop and the rest
------------------------

=========================== ======================= =========================
Figure                      Tile (``signoff-4``)    Top (``signoff-full-4``)
=========================== ======================= =========================
power at ``workload``       11.46 mW                222.68 mW
drop VDD / VSS              0.178% / 0.201%         1.261% / 1.126%
drop limit                  0.4%                    2.0%
cells after synthesis       19,166                  15,383 of its own
cells as placed             21,793                  22,379 of its own
cell area                   3,659 um2               2,767 um2 of its own
wire length                 0.140 m                 0.600 m
DRC, LVS                    pass                    pass
gate-level bench            24 of 24                24 of 24
coverage, lines / branches  100% / 100%             100% / 100%
mutants, all / control      29 of 30 / 20 of 20     29 of 30 / 19 of 20
                            (``signoff-5``)         (``signoff-full-5``)
=========================== ======================= =========================

The gate-level bench runs all twelve bench runs, ``bist_pass`` and
``bist_fault`` among them, on the synthesized and the final netlist,
each from three random start states and from all ones.

Power and drop are estimates. The ring-buffer macros have only a typical
Liberty view, and each macro is counted at its Liberty power plus the
specification's 4 mW on top. The top counts each tile as one block at the
tile run's power. The top's drop peaks at a repair buffer in the spine
(``rebuffer4643``), not over a tile. The drop at every tile instance, the
two levels' maps added at 1.25 times the larger load, is in *Drop at every
tile instance, and flat timing* (1.52% worst, against 3%).

Not checked here
----------------

- The DRC deck that the sign-off command runs is the kit's. Antenna rules
  are not checked, because the kit has none.
- Flat timing, skew across the hierarchy, scan shift, the SLVT share and
  the drop at every instance are the project's own checks. They ran in
  the same ``make signoff`` and passed (12 passed, 0 failed).

Release 1.0
-----------

The release commit 9820e33 was rebuilt again from an empty build folder
(``signoff-6`` and ``signoff-full-6``), with the planted faults of the
design review and the outline goals, and gave the same layouts and
figures. Its record is Release 1.0.
