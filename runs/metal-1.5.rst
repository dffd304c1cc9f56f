Metal revision 1 of the grade top
=================================

Release 1.5 changes the grade's top in metal alone: a count is cleared
only by a write with bit 0 = 1, and ``REVISION`` at ``0x005`` reads 1
(ECO plans, Metal revision 1 of the 1.25 GHz grade top). The start is
release 1.4's routed top, rebuilt by make from that release's sources
(final DEF ``73517ac0``, the same file as released). The fix took three
spare gates, and the metal stage rerouted 18 nets. This record gives
the runs that decided it.

The patch
---------

``flow/predecoder_1250_m1/metal.patch``, as released::

    # Metal revision 1 of the grade's top, on release 1.4's routed database.
    # Every spare is of cluster 27, 25 um east of the read data register of bit
    # 0 and the clear decode of the counts. Cluster 9 stands beside them, but
    # without it 15 count registers would lie beyond 40 um of a complete cluster.

    # Count clear on write bit 0. _24401_ is decoded & write & count_hit, which
    # feeds the clear decode of all eight counts and nothing else, and _10287_ is
    # wdata[0]. The OR-AND gate with A2 left on its tie is an AND of A1 and B.
    connect spare_27_oa21/A1 _24401_
    connect spare_27_oa21/B _10287_
    move _42237_/C spare_27_oa21/Y
    move _42454_/A spare_27_oa21/Y
    move remap5357/B spare_27_oa21/Y
    move remap5358/B spare_27_oa21/Y
    move remap5359/C spare_27_oa21/Y

    # REVISION reads 1 in bit 0 at 0x005. net5556 is not top_hit (address 11:3
    # is 0) and net3863 is not address[2], so the NOR gives top_hit & address[2].
    # net4528 is !address[1] & address[0], and _16033_ is bit 0 of the read data
    # of a read, which the AND-OR gate extends by the decode of 0x005 ahead of
    # the read data register's input gate.
    connect spare_27_nor2_0/A net5556
    connect spare_27_nor2_0/B net3863
    move spare_27_ao21/A1 spare_27_nor2_0/Y
    connect spare_27_ao21/A2 net4528
    connect spare_27_ao21/B _16032_
    move _33868_/C spare_27_ao21/Y

``make check-metal-cones`` holds it to the syntheses: the syntheses of
release 1.4 and of the patched RTL differ in 129 registers (the 128 counts,
whose differing inputs all have ``decoded``, ``write``, address 11:3 = 1
and ``wdata[0]`` = 0, and ``read_data[0]``), and the patch's moved pins
reach exactly those in release 1.4's netlist::

    129 registers changed between the syntheses, 129 reached by the patch's moved pins
    metal_cones: the patch reaches exactly the changed registers

Spares used
-----------

=================== ================ ================ =====================
Spare               Cell             Place (um)       Use
=================== ================ ================ =====================
``spare_27_oa21``   OA21x2 (RVT)     (182.6, 121.1)   AND of the clear
                                                      enable and ``wdata[0]``
``spare_27_nor2_0`` NOR2x1 (RVT)     (181.9, 120.8)   address 11:3 = 0 and
                                                      ``address[2]``
``spare_27_ao21``   AO21x1 (RVT)     (181.4, 121.1)   read data or ``0x005``
=================== ================ ================ =====================

Candidates
----------

Three placements of the same logic were tried on the routed top before the
release; each was judged at the metal stage's timing and by the sign-off
command where it got that far.

#. Cluster 9, beside the register block, with the revision's gate on the
   last input of ``read_data[0]``'s gate (``m1-cand-1``, a whole run of
   the sign-off command in the working build). Every check passed but
   ``record``, which needs the release's ``--record``: setup +54.1 ps, hold
   +8.4 ps, 16 nets rerouted, faults 14 of 14. The review (row F2) then
   showed that drawing on cluster 9 leaves 15 count registers 40.1 to
   43.4 um from a complete cluster, and the spare check was corrected to
   see it.
#. Cluster 27, 25 um east, same connections: the spare check passes at
   38.7 um, but the layout tool read the read data path at +34.7 ps, under
   the top's goal of +40 ps, since the gate then sat on the path of the
   tiles' read data.
#. Cluster 27, with the revision's gate on the count and top branch
   (``_16032_``), which the tiles' read data does not pass: +45.4 ps in the
   layout tool, and the sign-off command's ``frozen``, ``equiv`` and
   ``slack`` passed (``m1-cand-2``: setup +53.7 ps, hold +8.1 ps). This is
   the release's patch.

Nets rerouted
-------------

The metal stage's ``rerouted.txt`` lists 18 nets. 10 are the patch's
own: ``_10287_``, ``_16032_``, ``_24401_``, ``spare_27_tie_lo``, ``net3863``, ``net4528``, ``net5556``, ``spare_27_oa21_Y``, ``spare_27_nor2_0_Y``, ``spare_27_ao21_Y``. The router moved
8 neighbours to make way: ``_06853_``, ``_07171_``, ``_07172_``, ``_07210_``, ``_13912_``, ``_13913_``, ``_16004_``, ``_24350_``. The stage
reported no violation after detailed routing, and every cell of the start
was in place::

    Metal fix: setup 53.8 ps, hold 10.6 ps on the start
    Metal fix: 13 changes from flow/predecoder_1250_m1/metal.patch, on 10 nets
    [INFO DRT-0199]   Number of violations = 0.
    Metal fix: 100068 cells, every one as in build/predecoder_1250/final/predecoder.odb
    Metal fix: 10 nets of the patch routed, 8 neighbours moved by the router
    Metal fix: setup 45.4 ps, hold 10.6 ps after the fix, extracted

Touched paths
-------------

From the metal stage's ``touched_before.rpt`` and ``touched_after.rpt``
(layout tool, SS, its own extraction):

============================ =========================== ========== ==========
Path through                 Start and end               Setup      Setup
                                                         before     after
============================ =========================== ========== ==========
``_24401_`` (clear)          ``address[10]`` to          +142.2 ps  +56.2 ps
                             ``overflow_count[20]``
``_16032_`` (revision)       ``address[1]`` to           +132.4 ps  +45.4 ps
                             ``read_data[0]``
``_10287_`` (``wdata[0]``)   ``wdata[0]``                +320.6 ps  +124.6 ps
============================ =========================== ========== ==========

Each path goes out to cluster 27 and back, about 30 um each way, through
an RVT spare of drive 1 or 2, and costs about 86 ps. Hold through the
touched nets stays above +56 ps.

Sign-off
--------

The new level's whole run in the release build (``m1-signoff-1``)::

    PASS  frozen       6 of 6 items passed
    PASS  equiv        6 of 6 items passed
            2772 of 2772 registers' next states proved equal to the synthesised netlist
    PASS  slack        36 of 36 items passed
    PASS  goals        11 of 11 items passed
    PASS  faults       14 of 14 items passed
    PASS  drc          3 of 3 items passed
            note: the deck ran on 195 of the die's 975 windows; --seed draws others
    figures: setup_slack_ns=0.053725 hold_slack_ns=0.008069 power_mw=262.29 nets_rerouted=18
    SIGNOFF PASS predecoder_1250_m1: 31 passed; not applicable: antenna, rebuilt, record

The worst setup path of the top is where it was in release 1.4, off the
touched nets, and the sign-off command reads it 0.4 ps lower on the new
extraction. Hold at FF lost 0.35 ps, to +8.1 ps, above the goal of
+7.3 ps.

DRC windows (row P6). ``make drc-windows-m1`` maps each window file of
the run's DRC to its square of the die's 10 um grid, by the centre of its
V1 shapes, and lists the squares that the rerouted nets' wires cross. The
195 window files fell on 186 squares, so a few windows near the die's
edges may be placed one square off. Of the 32 squares that the rerouted
nets cross, the deck read 11: (7, 11), (10, 12), (11, 12), (15, 11) to
(15, 17) and (17, 12), which hold cluster 27 and the clear decode. The new
``wdata[0]`` route crosses 18 squares, of which 5 were read. The other
21 were not read by the deck, and P6 stays open for them. The router's
check and ``routing`` cover the whole die and passed.

DRC windows after the release (row P6)
--------------------------------------

The deck's windows are the die split into 39 by 25 squares of 9.90 by
9.87 um, and the command draws 195 of the 975 for each seed, favouring
squares with more signal wires. The mapping above put each window file on
a 10 um grid from the die's origin, which placed 10 of the release run's
195 files on the wrong square: the square (17, 12) that it gave as read is
window (18, 14), away from the fix. ``scripts/drc_windows.py`` now uses the
deck's own grid and places each file by the centres of its cuts. On that
grid the 18 rerouted nets cross 29 windows, and the release run read 11 of
them, cluster 27's window (18, 12) not among them.

Further windows were drawn with ``signoff run signoff/predecoder_1250_m1.toml
--only drc --seed N``, each seed in a folder of its own, on release 1.5's
build. A draw takes about 35 minutes at ``-j 4``, so 8 seeds ran in the
time there was, not the 20 that would end the search, and every one passed
``drc`` with no marker beyond the stock rules:

============ =========== ============= ================= ====================
Seed         Minutes     Stock markers Windows over the  Read by any run so
                                       fix read          far (of 29)
============ =========== ============= ================= ====================
0            release run 303,117       11                11
1            37.2        296,741       11                13
2            34.8        292,005       11                14
3            33.6        298,197       13                17
4            34.8        300,075       10                17
5            33.4        298,455       14                18
6            32.3        293,137       9                 20
7            32.0        298,511       14                23
8            29.9        293,279       14                23
============ =========== ============= ================= ====================

Seed 0 is the release run. Together the runs read 23 of the 29 windows
over the fix, cluster 27's window included. Windows (3, 11), (5, 11),
(8, 12), (13, 12), (14, 12) and (17, 12), on the new ``wdata[0]`` route in
the west channel and beside the register block, were read by no run, and
P6 stays open for them. The draw weights a window by its signal wires, so
these sparse windows come up rarely. The router's check and ``routing``
cover the whole die and passed. Every marker in the windows that were read
is of a stock rule: 46 lie on the rerouted nets' own wires and vias
(``M4.S.5`` 8, ``M5.S.5`` 4, ``V5.M6.AUX.2`` 34), and none on the three used
spares.

The seven new stock-rule markers
--------------------------------

The release runs of release 1.4's top and of the revision read the same
195 windows, since the draw follows the seed and each window's wire count,
so their marker lists compare line by line. 14 markers are new and 7 are
gone, every one on a via or a wire end of a rerouted net, in windows
(7, 11), (15, 12), (15, 13) and (15, 15):

================ =========== ================= ==========
Rule             Release 1.4 Metal revision 1  Change
================ =========== ================= ==========
``V5.M6.AUX.2``  28,239      28,246            +12, -5
``M4.S.5``       3,861       3,863             +2
``M4.S.3``       92          91                -1
``M4.S.4``       54          53                -1
all stock rules  303,110     303,117           +14, -7
================ =========== ================= ==========

The new ``V5.M6.AUX.2`` markers are V5 cuts at the ends of short M6 pieces
of the rerouted nets: ``_10287_`` at (71.10, 118.16) and (155.53, 122.00),
``_16032_`` at (150.20, 121.10), ``net3863`` at (152.89, 128.98), (153.04,
150.29) and (156.40, 119.95), ``net5556`` at (158.08, 118.61), and the
moved neighbours ``_07210_``, ``_13912_`` and ``_13913_`` near (152.7,
150.7). The two new ``M4.S.5`` edges are a short parallel run between the
moved ``_13912_`` and the untouched ``_13918_`` at (152.36, 150.61). The
markers that went were on the old wires of ``net3863`` (the ``M4.S.3`` and
``M4.S.4`` pair at (153.32, 119.01)), ``net5556`` and ``_13913_``.

Picture of the fix
------------------

.. image:: ../doc/figures/predecoder_1250_m1_fix.png

The 18 rerouted nets (red, the patch's own; blue, the neighbours that the
router moved), the three used spares (purple), the cells whose pins the
patch moved (green) and the other cells on those nets (orange), with a
close-up of cluster 27 and the register block's decode, and the whole die
beside them. ``make doc/figures/predecoder_1250_m1_fix.png`` draws it from
the revision's final DEF, the patch and the metal stage's list of rerouted
nets. The ``wdata[0]`` net runs about 125 um from its driver in the west
channel to cluster 27, and holds most of the rerouted length and most of
the windows that no DRC run read.

Before and after
----------------

================================== ================ ================
Figure                             Release 1.4      Metal revision 1
================================== ================ ================
instances, fill included           100,068          100,068, none moved
setup at SS, sign-off              +54.1 ps         +53.7 ps
hold at FF, sign-off               +8.4 ps          +8.1 ps
clear path, layout tool            +142.2 ps        +56.2 ps
read data of bit 0, layout tool    +132.4 ps        +45.4 ps
power at ``workload``              262.3 mW         262.3 mW
free spares at the top             364              361
worst spare reach at the top       34.6 um          38.7 um
nets rerouted                      (start)          18
DRC stock-rule markers             303,110            303,117
================================== ================ ================
