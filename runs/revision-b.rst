Revision B of the 1.25 GHz grade
================================

Revision B is a new set of base layers for both grade levels,
``predecoder_tile_1250_b`` and ``predecoder_1250_b`` (Specification,
Revision B of the 1.25 GHz grade). It carries metal revision 1's function
in the RTL, with ``REVISION`` = ``0x00000100``, and places its spares so
that a later metal fix finds a flop on the right clock and a short detour.
This record gives the runs of the working build that decided it. The
release build of both levels is recorded on its own.

Spare plan as built
-------------------

========================== ======================================= =======================================
Figure                     Tile (``tile-b-1``)                     Top (``top-b-6``)
========================== ======================================= =======================================
clusters                   28, all on ``clk``                      37: 34 on ``clk``, 3 on ``reg_clk``
anchored clusters          none                                    6: register block, read data, and four
                                                                   beside the counts (bands 0; 1, 3, 4;
                                                                   2, 6, 7; 5)
cells                      RVT, gates of drive 2 or more           SLVT gates and buffer of drive 2 or
                                                                   more, RVT flops and tie
share of cells as placed   364 of 22,594, 1.61%                    481 of 25,044, 1.92%
spare flops                56, all free-running on ``clk``         74: 68 on ``clk``, 6 on ``reg_clk``,
                                                                   none behind a gate
reach by clock root        ``clk`` 15.6 um (limit 20)              ``clk`` 33.6 um, ``reg_clk`` 26.4 um
                                                                   (limit 40)
========================== ======================================= =======================================

``check-spares-b`` gives these lines on the two layouts::

    PASS clocks: 56 spare flops run freely on a leaf of their own tree, all on clk
    PASS reach: 6208 registers (6202 flip-flops, 6 clock gates) ... (limit 20 um); clk worst 15.6 um, 0 of 6208 beyond
    PASS share: 481 free spares (tie cells included) of 25044 standard cells as placed, 1.92% (limit 1% to 2%)
    PASS clocks: 74 spare flops run freely on a leaf of their own tree, 68 on clk and 6 on reg_clk
    PASS reach: 2772 registers (2772 flip-flops) ... (limit 40 um); clk worst 33.6 um, 0 of 2689 beyond; reg_clk worst 26.4 um, 0 of 83 beyond

The same check with ``--clock-root`` on release 1.4's layouts fails the
tile on its ten gated spare flops (reach 26.7 um to free-running clusters)
and the top on reach (``clk`` 59.3 um, 27 registers beyond 40 um), which
are review rows P1 and P2 of release 1.4.

Pictures, with the clusters coloured by clock root and the anchored
clusters labelled (``make pictures-b``):

.. image:: ../doc/figures/predecoder_1250_b_spares.png

.. image:: ../doc/figures/predecoder_tile_1250_b_spares.png

Layouts of the top
------------------

The tile took one layout (``tile-b-1``): release 1.4's tile settings with
the free-running spare clocks and the drive-2 mix. Its flow gave +34.8 ps
of setup on its own extraction (release 1.4: +48.7 ps), and sign-off
+39.9 ps against the goal of +35 ps. The top took six:

=========== ========================================= ============ ========== ============ ==========
Run         Change                                    Spares       Scan hold  Setup, flow  Hold, flow
=========== ========================================= ============ ========== ============ ==========
``top-b-1`` revision B's plan, a site for each count  2.08% (FAIL) 49         +49.7 ps     +10.0 ps
``top-b-2`` counts within 10 um share a site; row     1.93%        30         +48.2 ps     +10.0 ps
            groups by bit on one chain each
``top-b-3`` main-tree flops stitched again by leaf    1.93%        8          +47.9 ps     +12.0 ps
``top-b-4`` SLVT spare gates                          1.93%        4 (7)      +59.9 ps     +10.3 ps
``top-b-5`` builder's skew bound 20 ps, taken back    1.93%        (13)       +41.6 ps     +10.1 ps
``top-b-6`` a larger clock buffer ahead of late port  1.92%        (5)        +50.7 ps     +10.1 ps
            registers, at the clock stage
=========== ========================================= ============ ========== ============ ==========

The scan hold cells are counted at flops' scan inputs, as the goal first
counted them; in brackets, as the goal now counts them, with the cells on
the way into the tiles' scan inputs (3 on ``top-b-4``). On ``top-b-1`` 33
of the 49 sat between two row taps, where a chain's row registers came
from the eighth of the band by place and straddled two groups; on
``top-b-2`` all 30 sat between main-tree flops on different leaves, whose
skew at FF comes from the derate of their unshared clock path (review row
G1).

``top-b-4``'s sign-off run (``signoff-full-b-1``) failed two checks::

    FAIL  clocks       15 of 16 items passed, 432 s
            fail port_skew/func/SS/clk: 0.040942 ns (at most 0.04), g_band[3].u_band.event_data[127]$_DFF_P_/CLK at 0.3068, mean 0.2658; 37 of 1216 port registers over
    FAIL  levels       0 of 1 items passed, 0 s
            fail predecoder_tile: build/signoff/predecoder_tile_1250_b/report.json says FAIL

The second came from the tile's first run, which had no recorded row yet
and failed ``record`` alone; its run with ``--record`` passed. The first is
the tree: band 3's event registers sit behind ``clkbuf_5_4_0_clk``, a
BUFx4 at the fifth level that drives 17.7 fF with 57.6 ps of delay and
55 ps of slew, nine buffers from the root. A tighter bound for the tree
builder (20 ps in place of 24, ``top-b-5``) made the whole tree 42 ps
later, left a row group leading the mean by 1.0 ps against the check's
5 ps floor, and put 992 hold cells on the row inputs against the goal of
900, so it was taken back. ``top-b-6`` keeps the bound and gives the
slowest buffer ahead of a port register that arrives late on the port
registers' mean the next size up, at the clock stage. The clock stage's
placement estimate read ``top-b-4``'s worst at 27.9 ps where sign-off read
41.0 ps, so the target is 22 ps on the estimate; one swap (that BUFx4 to
BUFx5) took the estimate to 19.9 ps, and sign-off's ``clocks`` passed
(``signoff-clocks-b``, 16 of 16).

Metal trial
-----------

``make metal-trial-b`` puts one spare stage into each of three paths of a
scratch copy of the routed top, at the worst endpoint of each in the layout
tool at SS: the register block's read data, a count's clear and a count's
increment. The trial is not released, and its configuration says so. Its
patch is ``flow/predecoder_1250_b/metal_trial.patch``. Setup at SS through
each path, from the metal stage's ``touched_before.rpt`` and
``touched_after.rpt``:

=========================== ================ =========================== =========================== ==========================
Trial                       Stage            Read data                   Clear                       Increment
=========================== ================ =========================== =========================== ==========================
``trial-b-1`` on top-b-3    RVT XOR2x2       +57.0 to -14.4 (71.4 lost)  +75.7 to +24.2 (51.5)       +188.6 to +112.0 (76.6)
``trial-b-2`` on top-b-3    RVT AO21/OA21x2  +57.0 to -4.7 (61.7)        +75.7 to +28.0 (47.7)       +188.6 to +128.2 (60.4)
``trial-b-3`` on top-b-4    SLVT AO21/OA21x2 +106.4 to +62.7 (43.7)      +110.5 to +82.5 (28.0)      +163.3 to +148.0 (15.3)
``trial-b-4`` on top-b-6    SLVT AO21/OA21x2 +102.8 to +65.8 (37.0)      +101.7 to +68.6 (33.1)      +168.9 to +124.3 (44.6)
=========================== ================ =========================== =========================== ==========================

The read data's stage on ``top-b-3`` cost 47.9 ps in the AO21x2 itself and
12 ps in the OR4x1 ahead of it, which then drives the detour to the spare;
the XOR2x2 cost 54.0 ps by itself. With SLVT gates every stage fits the
plan's 45 ps. On ``top-b-6`` the paths are ``read_data[31]`` (spare_16,
13.8 um from the driver and 13.4 um from the register), and band 4's
``overflow_count[78]``, whose clear passes ``_40460_`` (spare_3) and whose
increment passes ``_40458_`` (spare_4). Hold at FF through the same paths
rose on all three (read data +79.5 to +101.1 ps, clear +105.7 to +109.3,
increment +101.9 to +121.0), and the top's worst setup and hold stayed at
+50.7 and +10.1 ps, off the trial's paths.

Sign-off's timing of the whole trial (``make signoff-metal-trial-b``,
``frozen`` and ``slack`` only) passed both, with the top's worst setup and
hold as before (+50.7 and +10.0 ps). Its per-endpoint slacks agree with the
layout tool within a few picoseconds where an endpoint's worst path is the
trial's path:

=============================== ======================== ========================
Endpoint, sign-off              Setup at SS              Hold at FF
=============================== ======================== ========================
``read_data[31]``               +111.9 to +77.2 (34.7)   +80.4 to +100.5
``overflow_count[78]`` (clear)  +115.4 to +83.4 (32.0)   +78.5 to +78.5
=============================== ======================== ========================

The increment's path is not its endpoint's worst, so sign-off's
per-endpoint table does not show its cost; the layout tool's 44.6 ps
stands for it.

Sign-off
--------

Both levels on the last layouts (``tile-b-1`` and ``top-b-6``), with
revision B's bench, each recorded with ``--record`` (``signoff-b-2`` and
``signoff-full-b-2``)::

    predecoder_tile_1250_b: figures: ... power_mw=13.661 setup_slack_ns=0.039934 hold_slack_ns=0.009979
    SIGNOFF PASS predecoder_tile_1250_b: 29 passed; not applicable: macros, antenna, rebuilt, levels, record
    PASS  frozen       4 of 4 items passed
    PASS  clocks       16 of 16 items passed
    PASS  mutants      2 of 2 items passed
            note: survivor 13 (all) ... g_band[4].u_tile.claim_loop.rst_n stuck at 1 ...
            note: survivor 92 (control) ... 'take && first_row' inverted in 'armed <= 1'b1;' ...
    PASS  drc          3 of 3 items passed
            note: the deck ran on 195 of the die's 975 windows; --seed draws others
    PASS  goals        6 of 6 items passed
    PASS  faults       15 of 15 items passed
    predecoder_1250_b: figures: ... power_mw=263.31 setup_slack_ns=0.050723 hold_slack_ns=0.010036
    SIGNOFF PASS predecoder_1250_b: 31 passed; not applicable: antenna, rebuilt, record

The two surviving mutants are the ones that the RTL freeze record argues
no legal stimulus shows. The bench's 16 runs read ``REVISION`` after every
reset.

Own checks
----------

``make own-checks-b`` on the same layouts and runs (``own-checks-b-1``):
16 of 17 steps passed. ``check-budgets-b`` failed against the grade tile's
budgets::

    from_spine  input   435.7 ps  g_band[7].u_tile/scan_in[2]  far end scan_in[58]   budget 400  -35.7  FAIL
    write_back  output  399.0 ps  g_band[3].u_tile/state_write_parity  far end g_band[3].u_band.u_ram_a.u_sram/addr_in[0]  budget 380  -19.0  FAIL

The top's parts of these two tile port groups were over the grade tile's
budgets, which revision B's tile was then signed off with. Flat timing
across both levels passed on the same paths (worst setup +33.2 ps, hold
+10.2 ps at FF), but the tile's own constraints no longer bounded what the
top takes. The scan input's part grew with a hold cell on the way into
band 7's tile.

The fix (Specification, Tile budgets of revision B) leaves both layouts as
they are. Revision B's tile signs off and hands off with its own copy of
the constraints (``constraints/predecoder_tile_1250_b/signoff``), in which
the scan inputs are a group of their own at 460 ps and the write-back
outputs have 410 ps: each the larger of the part on sign-off's parasitics
and on the layout flow's (435.7 and 449.5 ps; 399.0 and 401.4 ps), rounded
up to the next 10 ps that leaves more than 5 ps. The tile had +210 and
+154 ps on those groups at the grade tile's budgets. In the release 1.6
run the tile's sign-off passed on them with the same worst setup and hold
(+39.9, +10.0 ps), and ``check-budgets-b`` passed, 11 groups and none over
(scan inputs +24.3 ps, write-back +11.0 ps against the new budgets).

Other lines of the own checks::

    flat-timing-b:    PASS func SS setup goal: worst 33.2 ps, at least +28.0 ps; func FF hold worst 10.2 ps
    check-goals-b:    hold buffers 586 on the row inputs (limit 900), 688 at the top (limit 1500), 5 on scan paths (limit 20); 24563 own cells (limit 26500)
    check-skew-b:     tile 12.6 ps SS; top 84.2 ps over registers at SS, 85.7 ps with the macros (limit 100)
    check-row-lead-b: row lead SS 18.7 to 44.7 ps; macro clock slew SS 42.7 to 60.6 ps (limit 100)
    ir-instances-b:   32 passed, 0 failed (worst 1.307%, band 7, VDD)
    check-vt-b:       SLVT 5.3% of all levels' cells (limit 32%)
    scan-shift-b:     flops 2772 of 2772 on chains, 74 spares kept out; tile 6202 of 6202, 56 kept out
    xcheck-b:         tb_reset_x: 276 rows sent, 2080 event words and 44 register accesses seen, 0 errors
    power-breakdown-b: spares at the top 0.104 mW dynamic, 0.006 mW leakage at the workload

Before and after
----------------

Release 1.5 is release 1.4's tile with metal revision 1's top
(``signoff-6``, ``m1-signoff-1`` and their own checks).

====================================== ================ ================
Figure                                 Release 1.5      Revision B
====================================== ================ ================
setup at SS, top / tile                +53.7 / +55.7 ps +50.7 / +39.9 ps
hold at FF, top / tile                 +8.1 / +7.7 ps   +10.0 / +10.0 ps
flat setup                             +42.5 ps         +33.2 ps
hold cells on the row inputs / top     879 / 1,031      586 / 688
hold cells on scan paths at the top    72 (76 counted   5
                                       as now)
top's own cells without spares         25,781           24,563
power at ``workload``                  262.3 mW         263.3 mW
macro clock slew at SS                 at most 60.9 ps  at most 60.6 ps
spares, tile / top                     1.62% / 1.38%    1.61% / 1.92%
reach by clock root, tile / top        26.7 / 59.3 um   15.6 / 33.6 um
spare flops behind a clock gate        10 in the tile   none
one spare stage at the register block  about 86 ps      at most 44.6 ps
and the counts, setup lost at SS
skew across the levels, SS             75.4, 84.7 ps    84.2, 85.7 ps
worst-instance drop                    1.27%            1.31%
``REVISION``                           ``0x00000001``   ``0x00000100``
====================================== ================ ================

The tile's setup fell from +55.7 to +39.9 ps with the larger clusters
among its logic, above the goal of +35 ps, and flat setup from +42.5 to
+33.2 ps, above +28.0 ps. Every goal of revision B is met, and since the
tile's own budgets every own check passes (release 1.6).
