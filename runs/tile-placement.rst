Tile placement at the slow corner
=================================

The first placement of the tile on its designed floorplan, with every
flop swapped for its scan twin, the tail-store and mask clock gates in,
and 5% derates and 30 ps of setup uncertainty at SS with ideal clocks.
RTL of a2f0e64, flow of 3ddabed.

=========================== ==============
Figure                      Value
=========================== ==============
Die                         93.31 x 62.91 um
Core                        91.15 x 60.75 um (225 rows)
Utilization, floorplan      62.4%
Utilization, placed         65.0%
Instances                   21,754
Setup WNS / TNS             +66.0 ps / 0
Hold WNS (ideal clock)      +4.3 ps
SLVT share                  5.8%
Scan chains                 8, of 775 or 776 flops
=========================== ==============

The worst path runs from the stage-3 group counts to the stage-4 claim
loop and write-back registers. It sums the eight group counts in a tree
of full adders (about 430 ps), compares the sum with 8, and fans the
overflow out to more than 128 loads through a buffer tree::

    event_counting.group_count[1][0]/QN   82.8
    _25258_/SN (FAx1)                    285.8
    rebuffer1142/Y (BUFx6f, fanout 43)   641.2
    row_write_back.write_unclaimed[9]/D  814.3   slack 66.0 (MET)

An earlier revision of the RTL had 6.4 ps on the same path. The margin
is kept for the clock tree and routing. If it is lost there, the next
step is to register a per-group "more than 8" flag and pairwise sums in
stage 3, which shortens the tree without touching the one-cycle loop.
