Release 1.6
===========

Release 1.6 is commit bb93d8c. It adds revision B of the 1.25 GHz grade,
new base layers of both levels (``predecoder_tile_1250_b`` and
``predecoder_1250_b``, record of revision B in runs/), and keeps every
earlier layout as it was. It was built from a fresh clone of that commit
beside the locked limits, with an empty build folder of its own, in three
steps: ``make signoff SIGNOFF_FLAGS=--record``, which at this commit runs
three chains of levels side by side once the 1.06 GHz tile is signed off;
the hand-off sets (``make handoff``, ``make handoff-1250``, ``make
handoff-1250-m1`` and ``make handoff-1250-b``); and ``signoff run
--release`` on both new levels, each in its own folder.

Before it started, no ``make`` was running on the machine, the free disk
space was 117 GB, and the build folder was new and empty.

A first clone, of commit 4593e20, had been started 89 minutes earlier. Its
``make`` was stopped by its process group after 71 minutes, with no run of
it left, to take revision B's tile budgets (commit bb93d8c; Specification,
Tile budgets of revision B). Its clone and build folder were removed
before the release clone was made.

Steps run again
---------------

``make signoff`` ran from 10:47 to 14:23 UTC and ended with 72 of 78 steps
passed. Six failed, for two causes:

- The grade top's run (``signoff-top-1250``) failed ``frozen`` alone::

      error run: frozen.start: there is no file build/predecoder_eco/final/predecoder.def
      SIGNOFF FAIL predecoder_1250 (not signed off): 30 passed; failed: frozen; not applicable: antenna, rebuilt, record

  Its frozen table compares against the routed top of release 1.1, which
  the 1.06 GHz chain builds, and at this commit nothing made the grade's
  chain wait for it.
- Metal revision 1's run (``signoff-m1``) was killed after 953 s, when
  three runs side by side (it, revision B's top and the ECO'd top's flat
  timing) ran the machine's 47 GB out of memory; the kernel ended the
  largest process. The four own checks of metal revision 1 that read its
  run (``ir-instances-m1``, ``flat-timing-m1``, ``check-budgets-m1``,
  ``power-breakdown-m1``) then failed at once on the missing run.

Both sign-off runs ran again in the same clone on the same layouts,
``make signoff-top-1250 SIGNOFF_FLAGS=--record`` and ``make signoff-m1
SIGNOFF_FLAGS=--record``, side by side from 14:06. The run of metal
revision 1 was held (SIGSTOP) for eight minutes while revision B's flat
timing finished, to keep memory free. Then the four failed own checks ran
again, and with them the three grade own checks that read the grade top's
run folder, which the new run replaced (``flat-timing-1250``,
``check-budgets-1250``, ``power-breakdown-1250``); they had passed on the
first run's folder.

``--release`` on revision B's top was started at 14:28, beside those
runs, and was killed by the kernel at 14:35 for the same reason, in its
placement check. It ran again from 14:42 at four threads in place of
eight, to take less memory, beside the end of the tile's release run and
the two runs above.

Commit d08c417, after the release, makes ``make signoff`` wait for the
ECO'd top before the grade top's run and lets at most two tops' whole
runs or flat timing sessions run at a time. It changes no layout or
check, and has not yet run from a clean clone.

Verdicts
--------

::

    make signoff, tile:               SIGNOFF PASS predecoder_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, record
    make signoff, 1.0 top:            SIGNOFF PASS predecoder: 30 passed; not applicable: frozen, antenna, rebuilt, record
    make signoff, ECO'd top:          SIGNOFF PASS predecoder_eco: 31 passed; not applicable: antenna, rebuilt, record
    make signoff, grade tile:         SIGNOFF PASS predecoder_tile_1250: 29 passed; not applicable: macros, antenna, rebuilt, levels, record
    make signoff, grade top:          SIGNOFF FAIL predecoder_1250 (not signed off): 30 passed; failed: frozen (no ECO'd top yet), then, run again:
                                      SIGNOFF PASS predecoder_1250: 31 passed; not applicable: antenna, rebuilt, record
    make signoff, metal revision 1:   killed out of memory after 953 s, then, run again:
                                      SIGNOFF PASS predecoder_1250_m1: 31 passed; not applicable: antenna, rebuilt, record
    make signoff, revision B tile:    SIGNOFF PASS predecoder_tile_1250_b: 29 passed; not applicable: macros, antenna, rebuilt, levels, record
    make signoff, revision B top:     SIGNOFF PASS predecoder_1250_b: 31 passed; not applicable: antenna, rebuilt, record
    make signoff, in all:             72 passed, 6 failed of 78 steps (first steps 4 of 4; 1.06 GHz chain 16 of 16;
                                      grade chain 31 of 37; revision B chain 21 of 21); the steps run again: signoff-top-1250 and
                                      signoff-m1 passed; the seven own checks are listed below
    make handoff:                     60 files, commit bb93d8c, clean tree
    make handoff-1250-b:              63 files with the two spare lists and each spare flop's clock root, commit bb93d8c, clean tree
    make handoff-1250, -1250-m1:      60 files each with the two spare lists, commit bb93d8c, clean tree
                                      (handoff-1250-m1 after the last own check of metal revision 1; see below)
    --release, revision B tile:       SIGNOFF PASS predecoder_tile_1250_b: 30 passed; not applicable: macros, antenna, rebuilt, levels
                                      (record 19 of 19 equal, goals 3 of 3, faults 5 of 5)
    --release, revision B top:        killed out of memory at 14:35; run again from 14:42, not ended
                                      when this record was written (30 checks passed, none failed)

``--record`` left runs/signoff.csv unchanged: every level's figures equal
the recorded ones, revision B's those of its working build. Planted faults
were caught in every run that reached them: 5 of 5 at the tile, 7 of 7 at
the 1.0 top, 5 of 5 of the ECO, 5 of 5 at the grade tile, 12 of 12 at the
grade top, 5 of 5 at revision B's tile and 15 of 15 at its top.

Runs and layouts
----------------

=========================== ==================== ================ ============
Level                       Row in runs.csv      Report checksum  Final DEF
=========================== ==================== ================ ============
``predecoder_tile``         ``signoff-13``       ``c12e45d5755f`` ``25983ae4``
``predecoder``              ``signoff-full-13``  ``d8b7719a0aa6`` ``9888e0f7``
``predecoder_eco``          ``signoff-eco-8``    ``23e233eae7e0`` ``afe63030``
``predecoder_tile_1250``    ``signoff-7``        ``48ff998aa0b5`` ``bc622df6``
``predecoder_1250``         ``signoff-full-10``  ``c14ae5b42af9`` ``73517ac0``
``predecoder_1250_m1``      ``m1-signoff-2``     ``b6e8876f6522`` ``6abb44c9``
``predecoder_tile_1250_b``  ``signoff-b-3``      ``7fa4a5feea20`` ``413f3376``
``predecoder_1250_b``       ``signoff-full-b-3`` ``64948527c3cb`` ``620262f9``
=========================== ==================== ================ ============

The first six DEFs are byte for byte those of release 1.5 (first 32 bits
of the SHA-256), and revision B's equal those of its working build
(``tile-b-1`` and ``top-b-6``).

Revision B's own checks
-----------------------

All 17 own-check steps of revision B passed in the same run::

    flat-timing-b:     PASS func SS setup goal: worst 33.2 ps, at least +28.0 ps
    check-budgets-b:   11 groups, 0 over budget (scan inputs +24.3 ps, write-back +11.0 ps on revision B's tile budgets)
    check-goals-b:     hold buffers 586 on the row inputs (limit 900), 688 at the top (limit 1500), 5 on scan paths (limit 20); 24563 own cells (limit 26500)
    check-spares-b:    tile 28 of 28 clusters, 56 flops on clk, reach 15.6 um; top 37 of 37 clusters, 68 flops on clk and 6 on reg_clk, reach 33.6 um (clk) and 26.4 um (reg_clk)
    power-breakdown-b: top 263.31 mW at the workload, 274.76 mW at peak, each equal to sign-off's

Disk
----

Free space fell from 117 GB at the start to 74 GB at its lowest, so
the run needed about 43 GB beside what the machine already held. The
build folder ended at 40 GB.

Own checks run again
--------------------

After the runs above, in the same clone::

    flat-timing-1250:      passed in 924 s      check-budgets-1250:  passed
    power-breakdown-1250:  passed               handoff-1250:        60 files, commit bb93d8c, clean tree
    ir-instances-m1:       passed               check-budgets-m1:    passed
    power-breakdown-m1:    passed               flat-timing-m1:      passed in 963 s (+42.5 ps)
    handoff-1250-m1:       60 files with the two spare lists (the top's marks 3 spares used), commit bb93d8c, clean tree

Revision B top's release run
----------------------------

The second ``--release`` run of ``predecoder_1250_b``, started at 14:42 at
four threads, had not ended when this record was written (16:43 UTC). By
then 30 checks had passed and none had failed: lock, placement, size,
structure, grid, design, frozen, equiv, rtl, crossings, parasitics,
electrical, slack, corners, power, macros, lvs, exceptions, clocks,
constrained, sdc, coverage, ir, routing, bench, gatesim, mutants, drc,
levels and goals; faults and record were still to come. Its verdict is
not part of this record, and the release of 1.6 is not complete until
that run has passed: the same command on the same clone, ``signoff run
signoff/predecoder_1250_b.toml --release``, is to run again to its end.

CI
--

``.ci/run`` on a fresh clone of d08c417 with an empty HOME passed 36 of 36
steps in 2,642 s while the release runs held the machine (at the lowest
priority beside them); on a quiet machine it took 895 s at caa932b.
