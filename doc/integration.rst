Integration notes
=================

These notes are for the team that places the predecoder in the readout
controller, and for whoever integrates the tile into the top. The ports and
registers are specified in Interface, and the floorplan, clocking and power
plan in Specification.

Hand-off views
--------------

Both levels are delivered as the views below, all built by ``make`` from
the repository. Figures that rest on the fakeram's typical-only timing view
are estimates.

================ ===================================== ====================================
View             Tile                                  Top
================ ===================================== ====================================
GDS              ``predecoder_tile.gds``               ``predecoder.gds`` (tiles and macros merged)
LEF abstract     ``predecoder_tile.lef``               ``predecoder.lef``
Liberty          SS, TT and FF, one session a corner   SS, TT and FF
Netlist          final, with scan                      final, with scan
SPEF             per corner                            per corner
SDC              ``constraints/predecoder_tile/``      ``constraints/predecoder/``
IR maps          tile's own map at virus load          one map per tile instance
================ ===================================== ====================================

Tile in the top
---------------

The tile is a 93.3 x 62.9 um rectangle whose long edge faces the spine. All
its signal pins lie on that edge, which is its south edge in its own frame.
The upper row of tiles is placed R0 and the lower row MX, so the same
abstract serves both. Column ``c`` of the row owns a slot of the edge above
its own logic, so the wide buses of the band controller and the macros run
straight across the channel without crossing each other. In each slot the
inputs (``row_syndrome[c]``, ``state_in[c]``, ``state_in[128+c]``) are on
M3 and the outputs (``state_out[c]``, ``state_out[128+c]``,
``event_data[c]``) on M5. The narrow control buses sit near the middle of
the edge, with ``clk`` on the middle column.

The tile routes signals on M1 to M6 and leaves M7 free, because the top
carries the stream wires of each band across its tile on M7, from the die
edge to the band controller. The tile's supply pins are its M6 straps. The
top joins them from M7 straps, which share M7 with the stream wires.

Timing between the levels
-------------------------

The tile's port budgets are derived from the top's floorplan and written,
with their derivation, in ``constraints/predecoder_tile/interface.sdc``.
They count from the mean clock arrival at the tile's registers, so the top
must balance its own registers and the macros' clock pins against the
tile's insertion delay, which its Liberty view carries.

================================= ============ ============
Tile ports                        Max (ps)     Min (ps)
================================= ============ ============
``state_in`` in                   430          50
``row_*`` in                      250          0
``rst_n``, ``config_*``, scan in  400          0
``state_write*``, ``state_out``   300          0
``event_*`` out                   250          0
``config_rdata``, ``scan_out``    400          0
================================= ============ ============

The tile's views are written from an SDC without ``set_driving_cell``, one
corner a session, because a view written with several corners loaded takes
the slow corner's clock-to-output at the fast corner and hides hold misses
at the top.

Scan
----

The tile has eight chains on ``clk``. At the top, chain ``8b+k`` runs
through a few of the band's own flops and then through chain ``k`` of
tile ``b``, so the chains differ in length from band to band. Chain 64
holds the flops of ``reg_clk``. A chain never ends on the first stage of a
synchronizer. Chains shift at 100 MHz with ``scan_en`` at 1, which is also
the test enable of every clock gate.

Power
-----

There is one supply, VDD and VSS. The static drop limit of 3% at 1.25
times virus power is 2.4% at virus power, shared as 0.4% in the tile and
2.0% in the top, and the two add at every instance. The bumps are at a
50 um pitch in a checkerboard, so the eight tile instances sit at different
offsets to them. Each instance is checked on its own, and the worst one
governs.
