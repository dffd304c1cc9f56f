Release 1.5
===========

Release 1.5 is commit 8216439. It adds metal revision 1 of the 1.25 GHz
grade's top, ``predecoder_1250_m1`` (metal fix record in runs/), and keeps
every earlier layout as it was. It was built from a fresh clone of that
commit beside the locked limits, with an empty build folder, in three
steps: ``make signoff SIGNOFF_FLAGS=--record``, then ``make handoff``,
``make handoff-1250`` and ``make handoff-1250-m1``, and ``signoff run
--release`` on the new level in its own folder, which started once the new
level's recorded run had ended and ran beside the last own checks and the
hand-off sets.

A first clone of the same tree was started 24 minutes earlier and stopped
to take the review's fixes (rows F1 and F2). Its ``make`` was not stopped
with it: it kept running in the removed folder and wrote into the new
clone's build folder through its link. The new run's first sign-off of the
1.0 top then failed at once on the other run's files::

    SIGNOFF ERROR: /var/cache/rel15/signoff/predecoder holds files that signoff did not write; give another --out

and ``check-budgets-top``, which reads that run, failed after it. Every
other step passed. With the stray run gone and its folder removed, the
same two steps, ``make signoff-top SIGNOFF_FLAGS=--record`` and ``make
check-budgets-top``, ran again in the same clone on the same layout and
passed. The layouts that the first sign-off runs judged are the rebuilt
ones of this clone: every final DEF equals that of the earlier releases.

Verdicts
--------

::

    make signoff, tile:              SIGNOFF PASS predecoder_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, record
    make signoff, 1.0 top:           SIGNOFF ERROR (the stray run's files), then, run again:
                                     SIGNOFF PASS predecoder: 30 passed; not applicable: frozen, antenna, rebuilt, record
    make signoff, ECO'd top:         SIGNOFF PASS predecoder_eco: 31 passed; not applicable: antenna, rebuilt, record
    make signoff, grade tile:        SIGNOFF PASS predecoder_tile_1250: 29 passed; not applicable: macros, antenna, rebuilt, levels, record
    make signoff, grade top:         SIGNOFF PASS predecoder_1250: 31 passed; not applicable: antenna, rebuilt, record
    make signoff, metal revision 1:  SIGNOFF PASS predecoder_1250_m1: 31 passed; not applicable: antenna, rebuilt, record
    make signoff, in all:            52 passed, 2 failed of 54 steps (6 sign-off runs and the own checks);
                                     the 2 failed (signoff-top, check-budgets-top) passed when run again
    make handoff:                    60 files in the manifest, commit 8216439 (the tree differs in runs/signoff.csv alone, which --record wrote)
    make handoff-1250:               60 files in the manifest with the two spare lists, the same tree
    make handoff-1250-m1:            60 files in the manifest with the two spare lists (the top's marks 3 spares used), the same tree
    --release, metal revision 1:     SIGNOFF PASS predecoder_1250_m1: 32 passed; not applicable: antenna, rebuilt
                                     (record 20 of 20 equal, goals 11 of 11, faults 14 of 14)

``--record`` left the figures of every earlier level unchanged in
runs/signoff.csv and wrote those of the new level. Planted faults were
caught in every run: 5 of 5 at the tile, 7 of 7 at the 1.0 top, 5 of 5 of
the ECO, 5 of 5 at the grade tile, 12 of 12 at the grade top and 14 of 14
at the new level, whose two new faults (a clear on any write, ``REVISION``
at ``0x007``) fail the ``count_clear,revision`` run.

Runs and layouts
----------------

=========================== =================== ================ ============
Level                       Row in runs.csv     Report checksum  Final DEF
=========================== =================== ================ ============
``predecoder_tile``         ``signoff-12``      ``afb9a0521bb6`` ``25983ae4``
``predecoder``              ``signoff-full-12`` ``bf0fb5d69d8d``  ``9888e0f7``
``predecoder_eco``          ``signoff-eco-7``   ``451331773a12`` ``afe63030``
``predecoder_tile_1250``    ``signoff-6``       ``ed6b2ea8c252`` ``bc622df6``
``predecoder_1250``         ``signoff-full-9``  ``44029a2be2d0`` ``73517ac0``
``predecoder_1250_m1``      ``m1-signoff-1``    ``39a68d388582`` ``6abb44c9``
=========================== =================== ================ ============

The hand-off manifests name each run by the same checksum. The first five
DEFs are byte for byte those of release 1.4 (first 32 bits of the SHA-256),
and the new level's equals that of the candidate ``m1-cand-2``.

Disk
----

Free space on the machine fell from 102 GB at the start to 62 GB at its
lowest (02:13, while the grade top's planted faults copied the project),
so the run needed about 40 GB beside what the machine already held. The
build folder ended at 26 GB.

Figures of the new level
------------------------

====================================== ================ ================
Figure                                 Release 1.4      Release 1.5
====================================== ================ ================
setup at SS (sign-off)                 +54.1 ps         +53.7 ps
hold at FF (sign-off)                  +8.4 ps          +8.1 ps
flat timing, setup and hold            +42.4, +9.6 ps   +42.5, +9.6 ps
power at ``workload``                  262.3 mW         262.3 mW
drop of the top at virus power         1.45%            1.45%
drop at the worst instance             1.27%            1.27%
cells added, removed, resized, moved   (start)          0, 0, 0, 0
nets rerouted                          (start)          18
free spares at the top                 364, 1.39%       361, 1.38%
worst spare reach at the top           34.6 um          38.7 um
skew across the levels (SS)            75.4, 84.6 ps    75.4, 84.7 ps
macro clock slew at SS                 at most 60.9 ps  at most 60.9 ps
hold cells, row inputs and top         879, 1,031       879, 1,031
equivalence                            6,202 registers  2,772 of 2,772
                                       (both levels)    at the top
mutants                                29/30, 19/20     29/30, 19/20
====================================== ================ ================

Own checks of the new level
---------------------------

All 15 own-check steps of the new level passed in the same run::

    xcheck-m1:          tb_reset_x: 276 rows sent, 2080 event words and 44 register accesses seen, 0 errors
    scan-shift-m1:      flops: 2772 of 2772 on chains, 56 kept out: PASS (3 spares used by the fix, no flop)
    check-spares-m1:    PASS mix: 27 of 28 clusters complete and unused (1 drawn on by a fix: spare_27)
                        PASS reach: worst 38.7 um from a register to the centre of a complete cluster (limit 40 um)
    check-skew-m1:      PASS clk SS, registers: skew 75.4 ps (limit 100); with the macros 84.7 ps
    check-row-lead-m1:  row lead SS: 15.1 to 36.0 ps; FF: 9.2 to 27.2 ps; macro clock slew SS: 49.9 to 60.9 ps
    ir-instances-m1:    32 passed, 0 failed (worst 1.271%, band 7, VDD)
    flat-timing-m1:     PASS func SS setup goal: worst 42.5 ps, at least +28.0 ps; FF hold worst 9.6 ps
    check-goals-m1:     hold buffers 879 on the row inputs (limit 900), 1031 at the top (limit 1500)
    check-metal-cones:  metal_cones: the patch reaches exactly the changed registers
    test-metal-cones-bad: the cone check failed the patch without the revision's read data, as it must

``check-vt-m1``, ``power-peak-m1``, ``check-budgets-m1`` and
``power-breakdown-m1`` passed as well. The hand-off set of the new level
holds the same tile files as ``make handoff-1250``, and of the top's views
only the LEF and the constraint sources equal release 1.4's (integration
notes, Metal revision 1). The first clone's stray run printed its own
verdicts into the same log before it stopped, among them ``SIGNOFF FAIL
predecoder ... failed: mutants, ir, drc, faults`` from the folder that had
been removed under it; no line of it belongs to this run.

CI: ``.ci/run`` on a fresh clone of 8216439 with an empty HOME passed 30
of 30 in 18 min 0 s, the new level's bench included, while the release
build shared the machine.

