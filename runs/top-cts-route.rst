Top clock tree and routing
==========================

The first run of the top from its placement to GDS: clock trees of
``clk`` and ``reg_clk``, repair against the propagated clocks at SS and
FF, global and detailed routing on M2 to M7, and the merged GDS. RTL of
d6212ee (the netlist is the same as from 09f6bad), views of the routed
tile.

Repair buffers at placement
---------------------------

The placed top had 33,119 instances, of which about 10,450 were repair
buffers. Most of them were not asked for by any limit. The layout tool's
repairs by default also buffer nets against crosstalk: nets into the
tiles, nets that run over them (the stream wires on M7) and resets. The
placement log shows them as nets that "need sharper edges"::

    [INFO RSZ-9972] Found 850 net(s) into or over blocks that need sharper edges.
    [INFO RSZ-0038] Inserted 4080 buffers in 2135 nets.
    [INFO RSZ-0040] Inserted 6641 buffers.

Sign-off times the layout without crosstalk, so we turned that repair
off for every stage of the top (a hook of the layout tool). The same
placement then needed 1,453 buffers for slew and load and 1,283 for
setup, and the setup slack was better than before.

================================ ============ ============
Placement                        before       after
================================ ============ ============
Instances (taps included)        33,119       25,372
Setup WNS at SS, ideal clocks    +54.5 ps     +81.6 ps
Hold WNS, ideal clocks           +16.3 ps     +20.5 ps
================================ ============ ============

The 2,292 port buffers stay, since sign-off wants a buffer at every
switching port.

Macros on early taps
--------------------

The macros' clock pins are taken off ``clk`` before the tree is built.
The tree builder then balances the top's 2,561 registers against the
tiles' clock pins, whose timing views carry the tile's own insertion
delay (105 to 124 ps at SS). After the tree, each macro pair gets one
buffer in its channel, fed from the tree net that brings the pair's clock
closest to 50 ps ahead of the mean register arrival. Up to sixteen
candidate nets near the pair are tried on estimated wires, and then the
buffer's size.

::

    Clock tree: 2561 registers on clk, mean arrival 330.1 ps at SS
    Macro g_band\[1\].u_band.u_ram_a.u_sram on clknet_leaf_3_clk: clock at 285.7 ps, 44.4 ps ahead of the registers
    Macro g_band\[6\].u_band.u_ram_a.u_sram on clknet_4_2__f_clk: clock at 264.1 ps, 66.0 ps ahead of the registers

With the net alone the pairs came out 25 to 77 ps ahead, and with the
size as well 44 to 66 ps. Hold repair at SS and FF then put no buffer
ahead of the 4,224 macro inputs, at the clock tree stage or at global
route, against the 10,000 to 20,000 that delay chains would have cost.

The top has 2,458 hold buffers in all. Of these, 2,352 sit on the
``syndrome_data`` inputs (about 2.3 an input) and 34 behind the tiles'
scan outputs. The row inputs' budget has a minimum input delay of 0 from
the mean clock arrival, so the row bits may change at the clock edge, and
every input register needs its hold time and the 8 ps of uncertainty in
buffers.

The skew check across both levels, flat with every tile instance,
passes on the routed top::

    own                  2561 clock pins, arrival  290.1 to  311.6 ps, spread  21.5 ps
    macros                 16 clock pins, arrival  237.7 to  262.5 ps, spread  24.8 ps
    PASS clk SS, registers: skew 37.3 ps (limit 100)
    PASS clk SS, registers and macros: skew 89.7 ps (limit 100)

Counted with the macros, only 10 ps of the budget is left at SS, since
the tiles' registers arrive up to 16 ps after the top's. A larger lead
would need the tree balanced to the tiles' registers first. At FF the
figures are 27.6 and 70.4 ps. The scan shift simulation passes on all 65
chains.

Global routing
--------------

The first global route, with an adjustment of 0.25, ended with overflow
on 12 gcell edges. Seven of them were stream pins at the north edge that
had no way in::

    violation type: Horizontal congestion
        srcs: net:event_data[7]
        comment: capacity:0 usage:1 congestion:1
        bbox = (5.7000, 245.6700) - (6.2700, 246.7800)

The floorplan put each stream pin at least two M7 tracks from a supply
strap. That meets the spacing rule, but the global router counts the
gcell beside a strap as mostly taken, and the pins pushed aside by a
strap crowded the next gcell. At the die edge the last gcell row has no
horizontal room, so such a pin could not be reached. The pins now stand
six tracks from a strap and one free track apart. With that, and an
adjustment of 0.2, the global route ended with no overflow, and the
detailed route ended clean in its fifth iteration.

======================================= =========== ============
Stage                                   Setup WNS   Hold WNS
======================================= =========== ============
Clock tree, placement estimates         +67.5 ps    +10.0 ps
Global route, before repair             +56.8 ps    -11.7 ps
Global route, after repair              +57.0 ps    +10.1 ps
Detailed route, extracted (SS and FF)   +75.2 ps    +7.8 ps
======================================= =========== ============

The routed top has 22,379 cells of its own (2,767 um2), 600,000 um of
signal wire and no router violation. The ECO stage found nothing to
repair.

Scan order and the equivalence check
------------------------------------

The first whole sign-off run failed the equivalence and RTL checks on
the tiles' scan inputs::

    fail macros: 64 of 7776 macro inputs differ from the synthesised netlist:
        g_band[7].u_tile/scan_in[0], g_band[7].u_tile/scan_in[1], ...

Chain 8b+k ran from its port through the top's flops into the tile's
chain k, so the tile's scan input was driven by a top flop, while the RTL
ties it to the port. Both checks compare every input of a block, and
only ports can be declared as rewired by scan. The chain now runs from
the port through the tile first and then through the top's flops to the
output port, so the tiles' inputs are as in the RTL. Both checks then
passed.

Sign-off
--------

The whole sign-off run on this layout passed every check but two:

=================== ===================================================
Check               Result
=================== ===================================================
slack               setup +72.0 ps (shift mode at SS, +80.6 ps in the
                    functional mode), hold +6.8 ps at FF
clocks              skew 20 ps at the top's registers, latency 280 ps
                    at SS, slew 29 ps
ir                  0.83% (5.8 mV) at 125 mW, against 2.0%
drc, lvs            no violation (drc on 195 of 975 windows)
bench, goals        1.0 row a cycle, latency 9 cycles
levels              open: the tile's own whole run says FAIL
record              no row in runs/signoff.csv yet
=================== ===================================================

The kit has no layout of the ring-buffer macro, so its cell in the GDS is
empty, as in the stock flow, and sign-off takes it as a black box. Paths
through it rest on its typical-only view and are estimates. The top is
timed by the tile's timing views, and flat timing across the two levels
was not run here.
