Speed grade at 1.25 GHz
=======================

Both levels of the grade were built from the sources of release 1.1 with
``clk`` at 0.800 ns, in the outlines and with the pins of the 1.06 GHz
layouts. The whole runs that decided it are ``signoff-2`` (tile) and
``signoff-full-2`` (top), on commit 6e23eeb with the records of 8e4acf2,
both SIGNOFF PASS with ``frozen`` applicable and passing. Release 1.2
rebuilt them from a clean checkout with the same layouts
(Release 1.2 record).

Tile
----

Synthesis against 0.800 ns gave 19,424 cells (1.06 GHz: 19,166) and the
clock met by its own estimate. The floorplan read the die, rows, tracks
and pins of the routed 1.06 GHz tile, and the netlist filled 62.1% of it
with the scan flops. Placement gave +10.8 ps at SS with ideal clocks.

The first global route stopped on overflow::

    [INFO GRT-9010] 2 gcell edges exceed the adjusted capacity by 2 tracks; all have free tracks.
    M3              201445         79935           39.68%             0 /  1 /  2

Both edges were on M3 at (42, 44) um, in the compactor's slot crossbar,
each one track over the 20% that global routing keeps back for pin access.
The grade's netlist is 1.3% larger in the same outline, and the crossbar
is where it is densest. We kept back 15% instead, and the tile routed with
no violation at +37.0 ps (flow's extraction, SS).

The first whole run (``signoff-1``) passed every check but ``record``,
which had no row for the new level. The review then found that the tile's
budgets were short of the top's measured part of seven port groups (S1),
and the grade's tile took the measured parts as its budgets. The tile
was rebuilt at those budgets and recorded (``signoff-2``)::

    PASS  frozen       4 of 4 items passed
    PASS  slack        30 of 30 items passed
    PASS  faults       5 of 5 items passed
    SIGNOFF PASS predecoder_tile_1250: 29 passed; not applicable: macros, antenna, rebuilt, levels, record

Its worst setup paths at SS are port paths: the configuration address
into the column shadow mask, then the write strobe into the read data, at
+40.5 ps.

Top
---

The grade's top runs the 1.06 GHz top's steps on the patched sources and
the grade's tiles. Its floorplan came out as the release 1.1 top's (the
``frozen`` check passes on ports, pins, pin order and outline) and its
bump feed points equal those that both tops' configurations read (``make
check-power-sources-1250``).

The first timing run (``timing-1``) met every path but one::

    fail setup/shift/SS: -0.050991 ns (at least 0), rst_n to u_core_reset_sync.u_sync.first_stage$_DFF_P_/D

The reset pin's bound is one core period (800 ps), and the path counts the
clock latency at the port registers (about 300 ps), because the pin's
token arrival is given against their mean arrival. The token was 5% of the
mode's period, 500 ps in ``shift``. We made it 5% of the bound (40 ps) in
both modes, which leaves the pin-to-synchronizer path about 440 ps, and the
bound itself unchanged (Specification, Clock trees; review S5).

A trial of the clock tree with a BUFx16f root and clock wires on M5 to M7
(``clock-2``) brought the tiles' clock pins in by about 15 ps and left the
registers at 326.5 ps on average, against 320.0. The registers' latency
comes from the top's own tree along the spine (review S4), so the tree
steps stayed those of 1.06 GHz.

Hold buffers rose from 1,228 at the clock stage to 3,999 after routing,
3,595 of them on the row inputs. The row inputs are the top's worst setup
paths at 0.800 ns, so repair makes them fast, and their minimum input
delay of 0 against about 290 ps of derated latency then needs hold cells.
The worst setup path, +26.2 ps at SS, runs through them::

    PASS  slack        36 of 36 items passed
    PASS  faults       12 of 12 items passed
    PASS  levels       1 of 1 items passed
    SIGNOFF PASS predecoder_1250: 31 passed; not applicable: antenna, rebuilt, record

Before and after
----------------

The 1.06 GHz column is release 1.1 (``signoff-8`` for the tile,
``signoff-eco-3`` for the top); the grade's is ``signoff-2`` and
``signoff-full-2``. Flat timing, SLVT and the drop at every instance are
the own checks ``flat-timing``, ``check-vt`` and ``ir-instances`` of each
(``-eco`` and ``-1250``), run on those runs' layouts.

=============================== ==================== ====================
Figure                          1.06 GHz             1.25 GHz
=============================== ==================== ====================
tile setup at SS                +56.7 ps             +40.5 ps
tile hold at FF                 +9.1 ps              +9.0 ps
top setup at SS                 +70.1 ps             +26.2 ps
top hold at FF                  +7.4 ps              +7.3 ps
flat timing, setup and hold     +56.7 / +7.4 ps      +28.0 / +7.3 ps
tile power at ``workload``      11.46 mW             13.47 mW
tile leakage                    0.014 mW             0.025 mW
top power at ``workload``       223.1 mW             264.1 mW
top leakage                     2.07 mW              2.10 mW
16 macros, Liberty and share    112.5 mW             132.5 mW
SLVT, all levels                1.5%                 4.4%
tile cells as placed            21,793               22,134
top's own cells as placed       23,382               29,125
top hold buffers                2,458                3,999
clock latency, top registers    282.4 ps             301.1 ps
clock latency, tile registers   135.4 ps             129.0 ps
tile drop at virus power        0.20%                0.24%
top drop at virus power         1.26%                1.51%
drop at every instance, worst   1.08%                1.26%
=============================== ==================== ====================

Power and drop are estimates: the macros have a typical view only, and
the bench's macro model stands in for the kit's stub.

What failed or went unchecked
-----------------------------

- ``timing-1`` failed on the reset pin in ``shift``, fixed by the token.
- ``signoff-1`` failed on ``record`` only, before the level had a row.
- No own check compares the tile's budgets with the top's measured part
  of each path; the review measured them once from the trial top, and
  flat timing times the paths end to end.
- The hold buffers on the row inputs were not reduced.
