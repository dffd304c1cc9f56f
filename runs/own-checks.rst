Scan shift, threshold mix and clock skew of the routed levels
=============================================================

Three targets of the specification are not measured by the sign-off
command: that every flop shifts on a scan chain, the share of SLVT cells,
and the clock skew across the two levels. Our own scripts cover them, and
this record gives their first run on the final databases of both levels:
the tile of the second pass in *Tile clock tree, routing and first
sign-off* and the top of *Top clock tree and routing*. Each check was
also run on a bad input and failed there, as it must.

======================== =================================== =========================
Target                   Measured                            Result
======================== =================================== =========================
scan chains              73 chains shift as traced           75 passed, 0 failed
SLVT cells, at most 32%  1.4% (tile, top, all levels)        3 passed, 0 failed
skew, 80 ps in the tile  12.0 ps at SS, 11.6 ps at FF        pass
skew, 100 ps across      37.3 ps at SS, 27.6 ps at FF        pass
======================== =================================== =========================

Scan shift
----------

``make scan-shift-tile`` and ``make scan-shift-top`` first trace every
chain in the netlist, from ``scan_in[k]`` through buffers, inverters and
the ``SI`` and ``QN`` pins of the scan flops to ``scan_out[k]``. At the
top a tile chain counts with the length and inversions of the tile's own
trace. The trace gives each chain's length and the number of inverting
stages, so the polarity at the output. ASAP7's scan flop has only ``QN``
and no chain passes an inverter, so a chain of odd length comes out
inverted.

The simulator then runs the netlist with the kit's cell models, four-state
from unknown, with ``scan_en`` at 1, both resets inactive and a 100 MHz
shift clock (``reg_clk`` on the same waveform). Each chain gets its own
32-bit LFSR pattern, so a chain that comes out on another's port is seen.
The comparison finds the shift and polarity that explain every known
output bit, and a chain passes when both equal the trace. The top runs
whole at gate level, with each of the eight tiles as the tile's final
netlist, and took a few seconds, so no behavioural model of the tiles
was needed.

============ ================================= ======================== ===========
Level        Chains                            Flops                    Result
============ ================================= ======================== ===========
tile         8: six of 775 flops, two of 776   6,202, all on chains     9 passed
top          64 on ``clk``: 811 to 830 flops;  2,644 of the top's own,  66 passed
             chain 64 on ``reg_clk``: 83       all on chains
============ ================================= ======================== ===========

::

    chain  3: netlist 776 flops, true; simulation 776 cycles, true: PASS
    chain 11: netlist 830 flops, true; simulation 830 cycles, true: PASS
    chain 64: netlist 83 flops, inverted; simulation 83 cycles, inverted: PASS
    flops: 2644 of 2644 on chains: PASS
    66 passed, 0 failed

The chains are longer than the first plan of about 670 flops a chain at
the top, because the tile has 6,202 flops against the estimated 5,000;
the specification's Scan section now gives the lengths measured here. The longest, 830 flops, is still within the limit of
about 1,000 and takes 8.3 us to load at 100 MHz. The top's own flops
spread unevenly over the bands (36 to 54 a chain), as the integration
notes (Scan) say.

``make test-scan-shift-bad`` leaves open the scan input of the middle
flop of tile chain 3 in a copy of the netlist. Both the trace and the
simulation failed there, and only there::

    chain  3: netlist: the chain ends after compactor.check[62].later.slot[0]$_DFF_P_; simulation no shift explains the 1032 cycles: FAIL
    flops: 5814 of 6202 on chains: FAIL
    7 passed, 2 failed

SLVT share
----------

``make check-vt`` counts the cells of the kit in each netlist by threshold
flavour. Tap, fill and decap cells are left out, and so are the macros
and the tiles at the top. The figure over all levels counts the tile once
for each of its eight instances, with the top's own cells.

========================= ======== ======== ====== ====== ============
Level                     Cells    RVT      LVT    SLVT   SLVT share
========================= ======== ======== ====== ====== ============
``predecoder_tile``       21,793   20,925   557    311    1.4%
``predecoder``, own       22,379   21,706   367    306    1.4%
all levels, 8 tiles       196,723  189,106  4,823  2,794  1.4%
========================= ======== ======== ====== ====== ============

More than half of the SLVT cells are clock tree buffers (173 of 311 in
the tile). ``make test-check-vt-bad`` reads two small netlists under
``tests/cases/vt_share_bad``, a tile with 40% SLVT and a top with 20%.
The tile failed, the top passed, and two tiles with the top (33.3%)
failed.

Clock skew
----------

``make check-skew`` reads each level in the layout tool from Liberty
alone, one corner a session, so the design keeps its hierarchy. At the
top, the tile's final netlist serves every instance, and the tile's
extracted parasitics are read under each instance's path
(``read_spef -path``), so the tiles' own trees count. With the functional
constraints and propagated clocks, the skew is the latest less the
earliest clock arrival over every register of the clock. Both ends are
late arrivals, with the same 5% derate. The ring-buffer macros, which
the timer counts as registers, are kept apart because their clock is
taken early on purpose (Design review, R8). Since the specification puts
that lead inside the 100 ps budget, the skew with the macros included is
held to 100 ps as well.

=========================== ======== ========
Skew (ps)                   SS       FF
=========================== ======== ========
tile alone                  12.0     11.6
top and 8 tiles, registers  37.3     27.6
the same, with macro clocks 89.7     70.4
``reg_clk``                 6.4      4.7
=========================== ======== ========

::

      g_band[0].u_tile     6202 clock pins, arrival  315.3 to  327.4 ps, spread  12.0 ps
      g_band[7].u_tile     6202 clock pins, arrival  302.2 to  314.2 ps, spread  12.0 ps
      macros                 16 clock pins, arrival  237.7 to  262.5 ps, spread  24.8 ps
      own                  2561 clock pins, arrival  290.1 to  311.6 ps, spread  21.5 ps
    PASS clk SS, registers: skew 37.3 ps (limit 100), from g_band[0].u_band.event_data[31]$_DFF_P_/CLK to g_band[0].u_tile/config_registers.row_shadow[27]$_SDFFE_PP1P_/CLK

The tile's figure agrees with the sign-off command's own skew at its
registers (11.4 ps at the typical corner). The macros' clocks arrive 28
to 74 ps ahead of the top's registers at SS, around the planned 50 ps.
Read with the early derate at the earliest pin and the late one at the
latest, as the layout tool's latency report does, the SS figures would
be 74.6 ps for the registers and 116.9 ps with the macros. We hold the
tree to one derate at both ends, because the timing checks already apply
the derates with pessimism removal on the common path.

One driver in each tile instance has no parasitics: the carry output of
a full adder (``_25856_/CON``), whose net has no load. The script lists
such drivers and fails on any that drives a load.

``make test-check-skew-bad`` holds the tile at SS to a bound of 1 ps and
failed::

    FAIL clk SS, registers: skew 12.0 ps (limit 1), from row_pairing.run_even[105]$_DFF_P_/CLK to config_registers.row_shadow[27]$_SDFFE_PP1P_/CLK

Not checked
-----------

The shift simulation has no delays, so it shows connection, order and
polarity only. Hold on the shift paths is the sign-off command's, in the
``shift`` mode. Capture is not simulated. Skew was read in the functional
mode at SS and FF, not at the typical corner. The SLVT share counts
cells, not area.
