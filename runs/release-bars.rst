Release bars on the signed-off layouts
======================================

Both levels were run through the sign-off command with ``--release``, each
into its own folder (``build/release/predecoder_tile`` and
``build/release/predecoder``), on the layouts that ``signoff-5`` and
``signoff-full-5`` signed off (built at commit 53f9ecd) and with the
limits of commit d30eefc, which add the outline goals. Both passed at the
first attempt, so nothing had to be fixed::

    SIGNOFF PASS predecoder_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS predecoder: 30 passed; not applicable: frozen, antenna, rebuilt, faults

What the release run judged beyond the whole runs
-------------------------------------------------

================ ======================== ==============================================================
Check            Level                    Judged
================ ======================== ==============================================================
goals            tile                     ``die_area_um2`` 5,870.3 against at most 5,900
goals            top                      ``die_area_um2`` 95,308 against at most 96,000, with
                                          ``bench_rows_per_cycle`` 1 and ``bench_latency_cycles`` 9 as
                                          before
record           tile (19 items), top     every main figure equal to runs/signoff.csv (setup
                 (20 items)               +56.657 ps and +71.993 ps, hold +9.092 ps and +6.841 ps, power
                                          11.458 mW and 222.68 mW against 222.69 recorded)
mutants          tile                     the tile's own bench does not count at a release, so the
                                          control mutants fall from 20 of 20 to 19 of 20 (limit 70%)
faults           both                     not applicable, since no ``[[fault]]`` was listed yet
================ ======================== ==============================================================

Without the tile's own bench one survivor comes back at the tile, 97:
``config_registers.read`` inverted as the load condition of
``config_rdata``. The mutant loads the read data on every cycle that is
not a read, and holds it during the read. The top keeps the register
address and the band select steady from before the tile's read strobe
until it has sampled ``config_rdata``, so the top's bench sees the same
word unless the register itself changes within those cycles. The tile's
own bench catches it at the tile's ports, since it compares
``config_rdata`` on every cycle with the word of the last read, but that
bench is an extra bench, which a release does not count. The survivors 9
(tile), 13 and 92 (top) are the ones argued in the RTL freeze record.

Not run here
------------

These runs judged the signed-off layouts with no planted faults listed.
The release of the project is judged again, with its faults, on the
release commit from an empty build folder (Release 1.0).
