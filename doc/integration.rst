Integration notes
=================

The predecoder is delivered as one hard block, ``predecoder``, of
386.208 x 246.780 um in ASAP7. It contains eight instances of the tile
``predecoder_tile`` and the 16 ring-buffer macros, routes its signals on M1
to M7 and carries its own supply mesh on M8 and M9.

This is release 1.1. Its tile is the tile of release 1.0 with the same
views, signed off again in run ``signoff-7`` with the figures of
``signoff-5``. Its top is the routed 1.0 top with the overflow counts added
as an ECO (ECO plan), signed off in run ``signoff-eco-2``. The ECO kept the
ports, pins and outline of 1.0 and the place of every 1.0 cell, and it did
not touch the tile. The figures below come from those two runs and the
layouts they judged, unless a figure names another run or check. Ports,
registers, stream rules and resets are specified in Interface, and the
floorplan, clocking and power plan in Specification.

Release 1.1 adds one register for each band, ``OVERFLOW_COUNT_b`` at
``0x008 + b``, a 16-bit saturating count of the event words sent with
``event_overflow`` at 1 (Interface, Overflow counts). It is read and cleared
through the register port like every other top register, and it adds no
port and changes no budget.

Hand-off views
--------------

Both levels are delivered as the views below, all built by ``make`` from
the repository. The tile's views are those of release 1.0, unchanged, but
its mode constraints carry the port budgets measured at the top (Timing
between the levels). The
top's views are those of the ECO'd top, in ``build/predecoder_eco/final``
and ``build/predecoder_eco/views``, written by the 1.0 views and modes
scripts run on the ECO's folder. Its LEF abstract is the same file as that
of 1.0. Figures that rest on the fakeram's typical-only timing view are
estimates.

================ ========================================= ==========================================
View             Tile                                      Top
================ ========================================= ==========================================
GDS              ``predecoder_tile.gds``                   ``predecoder.gds``, tiles merged, each macro an empty cell
DEF              not delivered                             ``predecoder.def``, the routed ECO'd top
LEF abstract     ``predecoder_tile.lef``                   ``predecoder.lef``
Liberty          SS, TT and FF, one session a corner       SS, TT and FF, one session a corner, each with the tiles' view of its corner
Netlist          final, with scan                          final, with scan, count flops included
SPEF             per corner                                per corner
SDC              func and shift with the sign-off budgets  func and shift, as the timer reads them
SDC sources      ``constraints/``, with their reasons      ``constraints/``, with their reasons
IR maps          included in the instance maps             map and values of every tile instance, from the ECO'd top
Manifest         ``MANIFEST.rst``, ``SHA256SUMS``          the same files
================ ========================================= ==========================================

Placement of the top
--------------------

The ECO left the pins, the outline and the place of every tile, macro and
1.0 cell as they were (the frozen check of ``signoff-eco-2`` found no
change), so this section and the pin map hold for release 1.1 unchanged.

The block has signal pins on three edges. The streams of bands 0 to 3 leave
by the north edge and those of bands 4 to 7 by the south edge. The clocks,
resets, register port and scan chains are on the west edge, and the east
edge has no pins. The supply mesh on M8 and M9, and the M7 straps and
stream wires, cover the whole block, so the surrounding design routes
nothing across it and meets it only at its pins and bumps. The drop was
analysed with the block unrotated and the bumps at the offsets given under
Power. Another orientation or another bump offset needs the drop check run
again.

Inside the block the tiles and macros stand as below. Corners are the
lower-left ones, in um from the die's lower-left corner, and the lower
macro row (bands 4 to 7) stands at y = 72.624 um.

===================== =========== ================================= =======
Blocks                Orientation x of bands 0 to 3, and of 4 to 7  y
===================== =========== ================================= =======
tiles of bands 0 to 3 R0          0, 97.632, 195.264, 292.896       183.870
tiles of bands 4 to 7 MX          0, 97.632, 195.264, 292.896       0
macros A              MY          37.260, 115.660, 194.060, 272.460 127.488
macros B              R0          80.410, 158.810, 237.210, 315.610 127.488
===================== =========== ================================= =======

Pin map
-------

Positions are in um from the die's lower-left corner, read from the DEF
of the routed top, which gives every pin's exact place. The ECO'd top has
the same pins in the same places and order.

======================= ================================================ ===== ===== ====================
Interface               Ports                                            Edge  Layer Span, um
======================= ================================================ ===== ===== ====================
streams of band 0       ``syndrome_valid[0]``, ``syndrome_data[127:0]``, north M7    x 1.680 to 92.048
                        ``event_valid[0]``, ``event_overflow[0]``,
                        ``event_first[0]``, ``event_data[127:0]``
streams of band 1       the same, bit 1 and bits 255:128                 north M7    x 99.600 to 189.648
streams of band 2       the same, bit 2 and bits 383:256                 north M7    x 196.176 to 287.312
streams of band 3       the same, bit 3 and bits 511:384                 north M7    x 293.968 to 385.104
streams of bands 4 to 7 the same, bits 4 to 7 and 1023:512               south M7    as band ``b-4``
scan chains 0 to 31     ``scan_in``, ``scan_out``                        west  M4    y 157.932 to 183.372
register port           ``reg_*``                                        west  M4    y 125.196 to 157.500
scan chain 64           ``scan_in[64]``, ``scan_out[64]``                west  M4    y 124.380 to 124.812
core clock              ``clk``                                          west  M4    y 123.468
core reset              ``rst_n``                                        west  M4    y 122.556
scan enable             ``scan_en``                                      west  M4    y 121.644
scan chains 32 to 63    ``scan_in``, ``scan_out``                        west  M4    y 64.332 to 120.780
======================= ================================================ ===== ===== ====================

Each stream pin stands on the free M7 track nearest the tile pin that it
feeds or comes from, so the bits of a band run in column order from west
to east. A few neighbours are swapped where a supply strap pushed a pin
aside. The narrow stream pins of a band sit near the middle of its span,
at x 43.5 to 55.1 um for band 0. On the west edge the register port's
pins follow in name order from north to south, each chain's ``scan_in``
lies just north of its ``scan_out``, and ``clk`` is level with the middle
channel, where the clock trunk runs.

Tile in the top
---------------

The tile is that of release 1.0, a 93.312 x 62.910 um rectangle whose long
edge faces the spine. All its signal pins lie on that edge, which is its
south edge in its own frame. The upper row of tiles is placed R0 and the
lower row MX, so the same abstract serves both. Column ``c`` of the row
owns a slot of the edge above its own logic, so the wide buses of the band
controller and the macros run straight across the channel without crossing
each other. In each slot the inputs (``row_syndrome[c]``, ``state_in[c]``,
``state_in[128+c]``) are on M3 and the outputs (``state_out[c]``,
``state_out[128+c]``, ``event_data[c]``) on M5. The narrow control buses
sit near the middle of the edge, with ``clk`` on the middle column.

The tile routes signals on M1 to M6 and leaves M7 free, because the top
carries the stream wires of each band across its tile on M7, from the die
edge to the band controller. The tile's supply pins are its M6 straps. The
top joins them from M7 straps, which share M7 with the stream wires.

Timing at the ports
-------------------

The budgets apply in mode ``func`` and count from the mean clock arrival at
the top's port registers, so the surrounding design must time its side
against the same point. In the ECO'd top that arrival is 282.4 ps after
the ``clk`` pin at SS, 218.1 ps at TT and 183.6 ps at FF, and 84.3, 63.7
and 53.0 ps after the ``reg_clk`` pin (``signoff-eco-2``). The ECO added no
port register, but its new leaf buffers and loads made the ``clk`` arrival
up to 2.2 ps later than in 1.0 (280.2 ps at SS). The port registers of
``clk`` lie within 12.8 ps of their mean at SS.

The slacks are the worst of each group in ``signoff-eco-2``, with 5% OCV
and 30 ps of setup and 8 ps of hold uncertainty. Setup is given at SS and
hold at FF, where it is tightest. No group moved by more than 9.2 ps from
1.0 (``signoff-full-5``), and the largest change is the setup slack of
``scan_out``, which was +260.4 ps.

======================================================= =========== ================== =========== ==========
Ports                                                   Clock       Delay, max and min Setup slack Hold slack
======================================================= =========== ================== =========== ==========
``syndrome_data``                                       ``clk``     input 420 ps, 0    +236.8 ps   +9.4 ps
``syndrome_valid``                                      ``clk``     input 420 ps, 0    +88.7 ps    +19.4 ps
``event_*``                                             ``clk``     output 470 ps, 0   +175.0 ps   +63.3 ps
``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata`` ``reg_clk`` input 4.5 ns, 0    +5.31 ns    +8.7 ps
``reg_ack``, ``reg_rdata``                              ``reg_clk`` output 4.5 ns, 0   +5.14 ns    +86.3 ps
``scan_in[63:0]``                                       ``clk``     input 47 ps, 0     +256.4 ps   +7.7 ps
``scan_out[63:0]``                                      ``clk``     output 47 ps, 0    +251.2 ps   +79.4 ps
======================================================= =========== ================== =========== ==========

The scan ports keep only a token budget of 5% of the period in ``func``,
since no chain is read there. In ``shift`` every scan port has 2 ns on
either side of the 10 ns cycle, and the worst setup slack there is
+7.36 ns, in 1.0 as in the ECO'd top. ``rst_n`` and ``reg_rst_n`` are
asynchronous. Each must reach the first stage of its synchronizers within
one core period (943 ps). In ``func`` they do so with +522.9 ps and
+242.1 ps to spare at SS. In ``shift`` the token input delay of ``rst_n``
grows to 500 ps, which leaves +70.1 ps, the top's worst setup slack in that
mode. Hold is not checked on them.

All minimum delays are 0, so the surrounding design may change an input
at the clock edge but not before it. The top meets that with the hold
buffers of the 1.0 layout, which the ECO kept, about 2.3 on each
``syndrome_data`` input, and the margins left are small. The least is
+7.7 ps, from ``scan_in[0]`` into chain 0 of tile 0, where flat timing of
the ECO'd top with the tile's own parasitics reads +14.3 ps.

Timing between the levels
-------------------------

The tile's port budgets count from the mean clock arrival at the tile's
registers, so the top must balance its own registers and the macros' clock
pins against the tile's insertion delay, which its Liberty view carries
(135.4 ps at SS).

The tile was laid out with budgets that we planned from the top's
floorplan, in ``constraints/predecoder_tile/interface.sdc``. Measured on
the routed tops, the top's part of five of those six groups is larger than
planned, by up to 188 ps on ``state_in``. The tile had the slack to cover
it, and flat timing across both levels passes. The tile is therefore signed
off and handed off with budgets taken from the measurement, in
``constraints/predecoder_tile/signoff/``. Each is the top's part at SS, the
largest of the 1.0, the 1.1 and the revision C top, rounded up to the next 10 ps that leaves
more than 5 ps, as for the 1.25 GHz grade. Where the part is under the
planned budget, the planned one stays. For example, ``config_wdata`` takes
521 ps at the 1.1 top, so its budget is 530 ps. The part is the arrival at
each input, or the time from each output to the top's capturing register,
from the mean clock arrival at the tile's registers (``make
check-budgets``). Every minimum delay stays as planned: 50 ps on
``state_in`` and 0 on every other port.

=========================================== ======= ======= ======= ======= ========= ======
Tile ports                                  1.0 top 1.1 top C top   Planned Sign-off  Margin
=========================================== ======= ======= ======= ======= ========= ======
``state_in`` in                             618.0   617.7   574.4   430     630       +12.0
``row_index``, ``row_history``,             159.6   162.1   219.1   250     250       +30.9
``row_syndrome``, ``row_valid``
``row_parity``                              392.5   395.5   415.3   250     430       +14.7
``rst_n``, ``config_valid``,                370.4   376.3   348.0   400     400       +23.7
``config_write``, ``config_address``
``scan_in``                                 457.5   459.1   413.4   400     470       +10.9
``config_wdata``                            511.3   520.7   483.9   400     530       +9.3
``state_write*``, ``state_out`` out         407.3   406.9   412.9   300     420       +7.1
``event_*`` out                             101.8   101.8   105.3   250     250       +144.7
``config_rdata`` out                        500.3   498.8   490.9   400     510       +9.7
``scan_out`` out                            92.8    92.8    105.1   400     400       +294.9
=========================================== ======= ======= ======= ======= ========= ======

All figures are in ps at SS. The margin is that of the largest part.
``scan_en`` keeps 400 ps, though the top holds it constant in ``func``.
The released tile meets the new budgets with its layout unchanged: its
sign-off run at them passed with the same +56.7 ps of setup at SS, on a
path inside the tile. Its least slack from a port is +60.8 ps, from
``rst_n``, whose budget did not change, and the least from a port whose
budget grew is +137.9 ps, from ``config_wdata``.

The stamps of the tile's flow hash every ``.sdc`` file in
``constraints/predecoder_tile/`` but none in its subfolders, and the tops'
stamps hash the tile's Liberty, so the new files moved no stamp and every
final DEF keeps its checksum:

========================================= ==============================================
Use                                       Tile constraints
========================================= ==============================================
layout of the tile, synthesis to GDS      ``constraints/predecoder_tile/*.sdc``, planned
tile's Liberty, LEF and parasitics        ``views.sdc``, which reads the planned budgets
layout and views of the 1.0 and 1.1 tops  the tile's Liberty above
sign-off of the tile                      ``signoff/func.sdc`` and ``signoff/shift.sdc``
tile's mode SDCs in the hand-off set      the same, written on the routed tile
``make check-budgets``                    ``signoff/interface.sdc``
``make report-budgets``                   ``interface.sdc``, for the planned table
========================================= ==============================================

The tile's Liberty view holds the tile's own arcs and no budget, so the
tops are timed through it as before. A design that times the tile alone
must use the mode SDCs of the hand-off set, not the sources in
``constraints/predecoder_tile/`` itself.

The tile's views are written from an SDC without ``set_driving_cell``, one
corner a session, because a view written with several corners loaded takes
the slow corner's clock-to-output at the fast corner and hides hold misses
at the top.

Clocks and resets
-----------------

Both clocks are constrained with a duty cycle of 50%. The pulse-width
check passed with +377 ps at SS, and the tile's timing view gives a
minimum period of 0.895 ns at SS, 48 ps under the clock's. Both figures
are the same in ``signoff-full-5`` and ``signoff-eco-2``.

=========== ====================================== ================================================
Clock       Period                                 Runs
=========== ====================================== ================================================
``clk``     0.943 ns (``func``), 10 ns (``shift``) the whole core, both levels, and chains 0 to 63
``reg_clk`` 10 ns                                  the host side of the register port, and chain 64
=========== ====================================== ================================================

Each reset acts through clocked flops, so its clock must run while it is
low. ``reg_rst_n`` also clears registers on the core side, so ``clk`` must
run during it as well.

============= ===================== ======================== ===============================
Reset         Held low for at least Logic leaves reset on    Then
============= ===================== ======================== ===============================
``rst_n``     4 ``clk`` cycles      ``clk`` edge ``k+3``     streams idle for ``G`` edges
``reg_rst_n`` 4 ``reg_clk`` cycles  ``reg_clk`` edge ``m+2`` a request sampled then is taken
============= ===================== ======================== ===============================

Here ``k`` and ``m`` are the first edges that sample the reset pin high.
After core reset, and again after BIST, no band is aligned. Every stream
must then stay idle for at least ``G`` edges before the first row of a
round, and a row that comes sooner is dropped. ``G`` is the ``GAP``
register, which core reset sets to 255 edges (about 240 ns at 1.06 GHz
and 204 ns at 1.25 GHz). For example,
a source that holds ``syndrome_valid`` low for 300 ``clk`` cycles after
``rst_n`` rises has its next row taken as row 0, of a round without
history. The host may lower ``G`` once it knows the longest gap that the
source leaves inside a round, and every gap inside a round must stay
shorter than ``G``. BIST leaves ``G`` as it was.

BIST
----

BIST tests the 16 macros at speed, and it is started and read through
the register port:

1. Stop every stream. Rows that arrive during BIST are dropped, and each
   band that drops one sets its sticky ``bist_drop`` bit.
2. Write 1 to bit 0 of ``BIST`` (``0x000``).
3. Read ``BIST`` until ``done`` (bit 1) is 1. ``busy`` stays 1 for 659
   ``clk`` edges from the edge that takes the start, about 0.62 us at
   1.06 GHz and 0.53 us at 1.25 GHz.
4. Read ``BIST_PASS`` (``0x001``) and ``BIST_FAIL`` (``0x002``). Bit ``2b``
   is macro A of band ``b`` and bit ``2b+1`` its macro B, so a good part
   reads ``0xffff`` and 0.
5. Keep every stream idle for ``G`` edges after BIST ends before sending
   rows. Every band starts again without history.

Mask registers may be written while BIST runs. The testbench's
``bist_pass`` and ``bist_fault`` runs pass at gate level on the final
netlists of both levels from four start states (``signoff-7`` for the
tile and ``signoff-eco-2`` for the ECO'd top).

Scan
----

The tile has eight chains on ``clk``. At the top, chain ``8b+k`` enters
chain ``k`` of tile ``b`` first and then runs through some of the top's
own flops, so the chains differ in length from band to band. Chain 64
holds the 83 flops of the register port on ``reg_clk``. Chains shift at
100 MHz with ``scan_en`` at 1, which is also the test enable of every clock
gate. The longest chain, 846 flops, loads in 8.5 us. A chain never ends on
the first stage of a synchronizer. ASAP7's scan flop has only an inverting
output and no chain passes an inverter, so a chain of odd length comes out
inverted.

Release 1.1 stitches the 16 count flops of each band into the chain of the
1.0 flop nearest them, so chains 10 to 14 and 43 to 45 are 16 flops longer
than in 1.0. The counts of bands 0 to 7 lie in chains 13, 14, 10, 45, 44,
43, 12 and 11, in that order. The ends of every chain are those of 1.0.

The top's lengths below come from the trace of the ECO'd top's final
netlist by ``make scan-shift-eco``, and the tile's from
``make scan-shift-tile`` in the ``make signoff`` run that built the 1.0
layouts. The shift simulation agreed with every chain of both.

============ ==== ====================================== ===========================
Chains       Band Lengths, in chain order                Top's own flops a chain
============ ==== ====================================== ===========================
0 to 7       0    815, 815, 814, 816, 815, 814, 816, 817 39 to 41
8 to 15      1    829, 829, 845, 846, 845, 845, 845, 830 54 (70 in chains 10 to 14)
16 to 23     2    811, 811, 811, 813, 811, 811, 811, 813 36 or 37
24 to 31     3    811, 811, 811, 813, 811, 811, 811, 813 36 or 37
32 to 39     4    811, 811, 811, 813, 811, 811, 811, 813 36 or 37
40 to 47     5    819, 820, 820, 837, 836, 836, 820, 821 44 or 45 (61 in 43 to 45)
48 to 55     6    811, 811, 811, 813, 811, 811, 811, 813 36 or 37
56 to 63     7    811, 811, 811, 813, 811, 811, 811, 813 36 or 37
64                83                                     83
tile, 0 to 7      775, 775, 775, 776, 775, 775, 775, 776
============ ==== ====================================== ===========================

Sign-off holds ``scan_en`` constant in each mode (0 in ``func``, 1 in
``shift``), so it times no path through a change of the enable. The
layout leaves it free, so that the shift paths get hold repair as well,
and times it as an input on each clock with 5% of the period (47 ps on
``clk`` at 1.06 GHz and 40 ps at 1.25 GHz, 500 ps on ``reg_clk``). Because
its changes are not signed off, the tester should change ``scan_en`` only
with the clocks stopped, or with one idle shift cycle on either side of the
change. The shift simulation has no delays, and capture was not simulated.

Power
-----

There is one supply, VDD and VSS, at 0.70 V. The static drop limit of 3% at
1.25 times virus power is 2.4% at virus power, shared as 0.4% in the tile
and 2.0% in the top, and the two add at every instance.

========================================================== ======== ============== =============
Load                                                       Power    Current a rail At 1.25 times
========================================================== ======== ============== =============
``workload``, ``signoff-eco-2``                            223.1 mW 319 mA         398 mA
``peak``, power and drop checks of the ECO'd top run alone 232.4 mW 332 mA         415 mA
========================================================== ======== ============== =============

Both figures are estimates. Each macro counts at its typical Liberty
power, about 3 mW, plus the specification's 4 mW, and each tile at the
power of its own run. The limit of 3% applies at 1.25 times the larger
load, 415 mA a rail, which comes to about 21 mA for each of the 20 bumps
of a rail. The counts added 0.4 mW to ``workload`` and 0.3 mW to ``peak``
(222.7 and 232.0 mW in 1.0).

The bump array assumed by the drop analysis is 8 columns by 5 rows at a
50 um pitch, centred on the die, with 16 um pads and VDD and VSS in a
checkerboard. The bump nearest the die's lower-left corner is a VDD bump at
(18.104, 23.390) um. Each bump feeds the M9 straps of its own net under its
pad, at 265 points for VDD and 275 for VSS.

Every tile instance then has one VDD and one VSS bump over it, both
39.52 um from its port edge in its own frame, with VDD to the west. The
tile pitch of 97.632 um is 2.368 um short of two bump pitches, so the
bumps move east over the tiles from column to column. These are the
offsets that the drop check assumed:

============== ===================================== ========
Tiles of bands VDD bump, x from the tile's west edge VSS bump
============== ===================================== ========
0 and 4        18.10 um                              68.10 um
1 and 5        20.47 um                              70.47 um
2 and 6        22.84 um                              72.84 um
3 and 7        25.21 um                              75.21 um
============== ===================================== ========

Drop at each instance
---------------------

The drop of each tile instance is its own grid's drop added to the top's
drop at the points of its M6 straps where the tile draws current. The
top's drop comes from a solution of the routed top in which each tile's
current enters at those points, weighted by the tile's own solution
(Drop at every tile instance, resolved over each outline, in runs/). The
figures below are those of the check run on the ECO'd top, at 1.25 times
its ``peak`` power. No entry moved by more than 0.0011% from 1.0, so the
table reads as it did for 1.0.

====== ========== ========== =====================
Band   VDD, %     VSS, %     Top's share, % of VDD
====== ========== ========== =====================
0      0.89       0.96       0.06 to 0.66
1      0.89       0.82       0.07 to 0.68
2      0.90       0.79       0.13 to 0.67
3      1.06       0.79       0.09 to 0.86
4      0.90       0.94       0.04 to 0.68
5      0.90       0.79       0.05 to 0.70
6      0.90       0.79       0.10 to 0.68
7      **1.08**   0.77       0.06 to 0.88
====== ========== ========== =====================

The limit is 3% on each rail. The worst point is in the south-east corner
of band 7, which with band 3 stands at the die's east edge, furthest from
a VDD bump. The maps of all eight instances are in the hand-off set
(``ir/instance_B.png``, and point by point ``ir/instance_B.csv``), and
``ir/summary.tsv`` lists each instance's worst point, the range of the
top's share, and the bump offsets. All of them come from the ECO'd top.
The picture below was drawn from the 1.0 check, and the ECO'd top's map
of band 7 differs from it by at most 0.0002% at any point.

.. image:: figures/ir_worst_instance.png
   :alt: Drop over the tile of band 7 on VDD and VSS, from 0 to 3%

What rests on estimates
-----------------------

- The ring-buffer macros have a typical timing view only. It serves every
  corner with a derate of 10% on its delays and checks, so every path
  that touches a macro is an estimate. The tile's ``state_in`` and
  ``state_out`` budgets rest on the same view.
- Power and drop are estimates, for the same reason. The sign-off
  command's own drop check of the top takes each tile as one node, and
  gives each tile 0.96 to 1.27% as its share at 1.25 times the ``peak``
  power, against 0.04 to 0.88% from the resolved solution, in the ECO'd
  top as in 1.0. Both pass.
- The kit has no antenna rules, so antennas were not checked. The antenna
  check of both runs had nothing to judge.
- Three mutants survive, the same in ``signoff-7`` and ``signoff-eco-2``
  as in 1.0, and RTL freeze (Survivors after the freeze)
  argues for each why no legal stimulus shows it in simulation without
  delays. They are the reset of the tile's stage-2 valid held inactive,
  the armed bit's set condition inverted, and slot 5 of the tail store
  clocked through its clock gate from the inverted clock. The last one is
  a change of timing, which the sign-off timing checks see.

The 1.25 GHz grade
------------------

The grade (levels ``predecoder_tile_1250`` and ``predecoder_1250``) has the
function, ports, outline, pin shapes and pin order of release 1.1, so it
takes the same place in the controller and the same pin map. Only its
timing and power differ. ``make handoff-1250`` collects its views in
``build/handoff_1250``, in the same form as the 1.06 GHz set, with the
lists of the spare cells. From release 1.4 both levels are laid out anew
with spare cells, the early row clock of release 1.3 and strong macro
clock buffers (Specification, Speed grade at 1.25 GHz). The figures below
come from the grade's whole runs of the release candidate (``tile-spares-2``
and ``spares-full-1``, whose layouts the release rebuilt).

The budgets count from the mean clock arrival at the top's port registers,
which is 288.1 ps after the ``clk`` pin at SS, 225.8 ps at TT and 193.1 ps
at FF, and 56.8, 42.5 and 35.0 ps after the ``reg_clk`` pin. The 1,024
row registers (``row_syndrome``) are clocked 15.1 to 36.0 ps ahead of the
mean of all registers at SS and 9.2 to 27.2 ps at FF, on purpose, and the
sign-off configuration lists them as clocked apart. The other port
registers of ``clk`` lie within 34.0 ps of the mean at SS.

======================================================= =========== ================== =========== ==========
Ports                                                   Clock       Delay, max and min Setup slack Hold slack
======================================================= =========== ================== =========== ==========
``syndrome_data``                                       ``clk``     input 420 ps, 0    +138.7 ps   +8.4 ps
``syndrome_valid``                                      ``clk``     input 420 ps, 0    +54.1 ps    +11.2 ps
``event_*``                                             ``clk``     output 470 ps, 0   +78.8 ps    +68.7 ps
``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata`` ``reg_clk`` input 4.5 ns, 0    +5.32 ns    +12.4 ps
``reg_ack``, ``reg_rdata``                              ``reg_clk`` output 4.5 ns, 0   +5.21 ns    +68.3 ps
``scan_in[64:0]``                                       ``clk``     input 40 ps, 0     +215.2 ps   +12.9 ps
``scan_out[63:0]``                                      ``clk``     output 40 ps, 0    +186.0 ps   +40.0 ps
======================================================= =========== ================== =========== ==========

Setup is at SS and hold at FF, timed by OpenSTA on sign-off's parasitics
and constraints, one corner a session. The stream-valid inputs have the
least setup margin, through the row counter. Of the 1,024
``syndrome_data`` inputs, 463 have their input buffer swapped for a delay
cell and 416 more cells sit on them (879 in all, against 3,595 hold
buffers in release 1.2), so the surrounding design must still not change
a row bit before the clock edge. ``rst_n`` and ``reg_rst_n`` keep one core
period (800 ps) to their synchronizers, with a token input delay of 40 ps
in both modes, and meet it with +391.9 ps and +612.8 ps at SS.

The macro clock pins lead the mean by 27.3 to 43.8 ps at SS and 16.8 to
32.2 ps at FF, with 43 to 61 ps of slew at SS. Skew across both levels is
75.4 ps at SS over the registers and 84.6 ps with the macros, the early
rows and the spare flops counted (``check-skew-1250``).

The tile's port budgets hold against the top's measured part of each
group, at SS (``check-budgets-1250``, on the candidate's sign-off parasitics):

===================================================== ========= ============ ======== ========
Tile port group                                       Direction Top part     Budget   Margin
===================================================== ========= ============ ======== ========
``state_in``                                          input     491.8 ps     500 ps   +8.2 ps
``row_index``, ``row_history``, ``row_syndrome``      input     201.1 ps     250 ps   +48.9 ps
``row_valid``                                         input     258.5 ps     270 ps   +11.5 ps
``row_parity``                                        input     315.8 ps     360 ps   +44.2 ps
``rst_n``, ``config_valid``, ``config_write``,        input     396.6 ps     400 ps   +3.4 ps
``config_address``, ``scan_in``
``config_wdata``                                      input     443.9 ps     480 ps   +36.1 ps
``state_write*``, ``state_out``                       output    374.5 ps     380 ps   +5.5 ps
``event_*``                                           output    90.6 ps      250 ps   +159.4 ps
``config_rdata``                                      output    427.4 ps     470 ps   +42.6 ps
``scan_out``                                          output    66.5 ps      400 ps   +333.5 ps
===================================================== ========= ============ ======== ========

The part is measured from the mean clock arrival at the tile's registers
(the tile's pin plus its own 121.5 ps at SS), as the arrival at each input
or the time from each output to the top's capturing register. The least
margin is on ``scan_in``, which carries the tester's token delay in
``func``, and the next on the write-back outputs (+5.5 ps) and
``state_in`` (+8.2 ps).

================================= ============ ============
Power                             1.06 GHz     1.25 GHz
================================= ============ ============
tile, ``workload``                11.46 mW     13.46 mW
tile, ``peak``                    12.70 mW     14.94 mW
whole block, ``workload``         223.1 mW     262.3 mW
whole block, ``peak``             232.4 mW     273.5 mW
leakage, whole block              2.07 mW      2.11 mW
================================= ============ ============

These are estimates (1.06 GHz: release 1.1), with each macro at its Liberty power and 4 mW
(1.06 GHz) or 4.72 mW (1.25 GHz). The drop at every instance at 1.25 times
the larger load is 1.27% at worst (band 7, VDD), against 3%
(``ir-instances-1250`` on ``spares-full-1``). The grade's figures include
the spare cells, 0.070 mW a tile and 0.079 mW at the top.

Spare cells and metal-only fixes
--------------------------------

From release 1.4 both levels of the grade hold 28 spare clusters each
(Specification, Speed grade at 1.25 GHz, Spare cells). ``make
handoff-1250`` ships the list of every spare of each level as
``predecoder_tile/predecoder_tile_spares.tsv`` and
``predecoder/predecoder_spares.tsv``:

=============== ===================================================
Column          Content
=============== ===================================================
instance        ``spare_K_KIND``, such as ``spare_11_inv_0``
cell            the ASAP7 cell
x, y            the cell's origin in um, and its orientation
cluster         ``K``
tie net         ``spare_K_tie_lo``, which holds every input low
clock net       the tree's leaf net at a spare flop's clock pin
=============== ===================================================

A fix of a few gates is made in metal by the grade's metal stage, on the
routed database of either level:

.. code-block:: sh

    make metal-top-1250 METAL_PATCH=fix.patch    # or metal-tile-1250

A patch holds one change a line. ``connect SPARE/PIN NET`` moves a spare's
input from its tie net onto a net of the design, ``move CELL/PIN
SPARE/PIN`` moves a load pin onto the net of a spare's output, and ``tie
SPARE/PIN`` puts an input back on its tie net or leaves an output open.
The stage stops on a line it cannot read, an unknown name, or a net left
without exactly one driver. It routes only the touched nets, then checks
that every cell, fill included, has the master, place and orientation it
had, and writes the DEF, netlist, parasitics and GDS into
``build/LEVEL/metal``. A fix is signed off with ``frozen`` keeping
``base_layers`` against the routed layout, and with the whole timing
check (``signoff/predecoder_1250_metal.toml`` is the form, for the trial
in ``runs/metal-trial.rst``). A spare used by a fix is then passed to the
spare check in ``SPARE_USED_TILE`` or ``SPARE_USED_TOP``, so that its new
connections are not read as a floating input or a used output.

Metal revision 1 of the 1.25 GHz grade (release 1.5)
-----------------------------------------------------

Release 1.5 is the grade's top changed in metal alone (ECO plans, Metal
revision 1 of the 1.25 GHz grade top). Software sees two changes
(Interface, Metal revision 1 of the 1.25 GHz grade): a count is cleared
only by a write with bit 0 = 1, and ``REVISION`` at ``0x005`` reads 1, so a
driver can tell the revision from release 1.4, where that address reads 0.
Ports, pins, pin order, outline, budgets, clocks and every cell of the base
layers are those of release 1.4, so the block drops into the same place
and the same base masks serve both.

``make handoff-1250-m1`` collects the set in ``build/handoff_1250_m1``,
with a manifest that names each view's sign-off run by its report's
checksum:

==================================== ================================================
View                                 Against release 1.4
==================================== ================================================
top GDS, DEF                         new: the metal layers and vias of 18 nets differ,
                                     and every cell is where it was
top netlist                          new: three spares of cluster 27 connected
top SPEF (SS, TT, FF)                new, extracted from the revised database
top Liberty (SS, TT, FF)             new, written from the revised database; the
                                     arcs of the ports barely move
top SDC (func, shift)                new: the same budgets, counted from the register
                                     nearest the mean clock arrival, now
                                     ``overflow_count[66]`` in place of ``[67]``
top LEF                              the same file (pins, outline and obstructions)
tile GDS, LEF, Liberty, SPEF, SDC,   the same files as in ``make handoff-1250``
netlist, DEF, constraint sources
drop maps of the tile instances      from the revision's own drop check (worst
                                     1.27%, band 7, VDD, as in release 1.4)
spare lists                          both levels, with a column that marks the
                                     spares that the fix used
==================================== ================================================

A later metal fix of this block starts from the revised database and its
spare list. Every free spare gate of either level may be used. A fix that
needs a plain ``clk`` register may not take the spare flops of tile
clusters 0, 1, 5, 12 and 19, which sit behind tail-store clock gates, nor
those of top clusters 11 and 19, which are on ``reg_clk``. Cluster 27 is drawn on, so its remaining cells are for a fix
nearby, and reach to complete clusters is 38.7 um at worst (Specification,
Spare cells, for the flops that a fix may take at each level).

Revision B of the 1.25 GHz grade (release 1.6)
-----------------------------------------------

Release 1.6 is a new set of base layers for both levels of the grade,
``predecoder_tile_1250_b`` and ``predecoder_1250_b`` (Specification,
Revision B of the 1.25 GHz grade). It has the function of metal revision
1, now in the RTL, and drops into the place of release 1.4 or 1.5: ports,
pins, pin order, outlines, the top's port budgets, clocks and modes are
the same, and both LEF abstracts are byte for byte those of release 1.5.
The tile's budgets for the scan inputs and the write-back outputs are
raised to what revision B's top takes (460 and 410 ps); the tile had the
slack, and its layout was made with the grade tile's budgets.

Software sees the registers of metal revision 1 (a count is cleared only
by a write with bit 0 = 1), except that ``REVISION`` at ``0x005`` reads
``0x00000100``: base-layer revision 1 in bits 15:8 and metal revision 0 in
bits 7:0. Release 1.5 reads ``0x00000001`` there and release 1.4 reads 0,
so a driver can tell the three apart with one read after either reset
(Interface, Registers).

``make handoff-1250-b`` collects the set in ``build/handoff_1250_b``, with
a manifest that names each view's sign-off run by its report's checksum:

==================================== ================================================
View                                 Against release 1.5
==================================== ================================================
tile and top GDS, DEF                new base layers: every cell is placed afresh,
                                     with revision B's spare clusters
tile and top netlists                new; the top's register block gives the new
                                     ``REVISION`` word, and the top's scan chains
                                     take a new order (Scan order by clock group)
SPEF, Liberty (SS, TT, FF)           new, extracted from and written for the new
                                     layouts
SDC (func, shift)                    new; the tile's from revision B's sign-off
                                     constraints, whose scan-input budget is 460 ps
                                     and write-back budget 410 ps (Specification,
                                     Tile budgets of revision B)
tile and top LEF                     the same files as in release 1.5
constraint sources                   the grade's files, with revision B's tile
                                     sign-off constraints in the tile's
                                     ``constraints/signoff``
drop maps of the tile instances      from revision B's own drop check
spare lists                          both levels, with each spare flop's clock
                                     root (``clk`` or ``reg_clk``)
==================================== ================================================

Spares that a later metal fix may take. Every spare of either level is
free, and every spare flop runs on a free-running leaf of its domain's
tree, so a flop may be taken as a plain register of its clock:

========= ============================================== =========================================
Level     Clusters                                       Flops
========= ============================================== =========================================
tile      28, all cells RVT, gates of drive 2 or more    56 on ``clk``, none behind a clock gate
top       37, gates and buffer SLVT of drive 2 or more;  68 on ``clk``; 6 on ``reg_clk`` in
          cluster 0 among the register block's access    clusters 34, 35 and 36 at the register
          registers, 1 among the read data registers,    port's host side
          2 beside band 0's count, 3 beside those of
          bands 1, 3 and 4, 4 beside those of bands 2,
          6 and 7, and 5 beside band 5's
========= ============================================== =========================================

One spare stage with its detour cost 37.0 ps of setup at SS on the worst
read-data bit (``read_data[31]``, spare_16), 33.1 ps on the worst clear
and 44.6 ps on the worst increment of the counts (band 4's
``overflow_count[78]``, spares 3 and 4) in the metal trial ``trial-b-4``
(layout tool, on a scratch copy of the routed top; record of revision B,
Metal trial). Sign-off's timing of the same trial read 34.7 and 32.0 ps
on the first two. A spare flop used on a row input must still have its
clock pin moved onto its row group's buffer net, as in release 1.4.

Revision C of both tops (release 1.7)
-------------------------------------

Release 1.7 lays out both released tops anew from sources that change
two things a host can see (Interface, Resets and Syndrome streams). A read
that a register reset meets before the port's ``reg_clk`` registers take
their reset values is acknowledged with its read data or performed again
after the reset, and never acknowledged with 0. A ``GAP`` that the host lowers under
a band's idle count takes effect on its first edge, so a row on that edge
is row 0. On the grade's top ``REVISION`` reads ``0x00000200`` (base-layer
revision 2), so software tells revision C from revision B by it. Nothing
else changes for software.

``predecoder_c`` takes the place of the 1.06 GHz top of releases 1.0 and
1.1 with the 1.06 GHz tile, and ``predecoder_1250_c`` that of revision B's
top with revision B's tile. Ports, pins, pin order, outlines, port
budgets, clocks and modes are the same, and the tiles' views are those of
their releases. ``make handoff-c`` and ``make handoff-1250-c`` collect the
sets in ``build/handoff_c`` and ``build/handoff_1250_c``, in the form of
``make handoff`` and ``make handoff-1250-b``: the tops' GDS, DEF, netlists,
SPEF, Liberty and mode constraints are new, and the grade's spare lists
are those of the new top.

The 1.06 GHz tile's sign-off budget for ``row_parity`` is 430 ps, to
cover revision C's 415.3 ps (Hand-off views), and its mode constraints in
the set carry it. In the grade, flat timing across both levels gives
+35.3 ps of setup at SS, over the grade's goal of +28.0 ps, and the top's
part of every tile input is within revision B's tile budgets. The least
margins are on ``row_parity`` (341.8 ps against 360 ps), ``state_in``
(479.9 ps against 500 ps) and the row group (226.0 ps against 250 ps).
The tile's views time each tile input against the tile's first register
stage alone, so the top's layout holds the tile inputs to the budgets in a
stage of its own after the hold round.
