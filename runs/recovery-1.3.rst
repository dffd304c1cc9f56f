Clock and row-input recovery of the 1.25 GHz top
================================================

Release 1.2 closed the grade's top on hold buffers: 3,999 after routing,
3,595 of them on the row inputs, with its worst setup path (+26.2 ps at
SS) through them. Release 1.3 lays ``predecoder_1250`` out anew from the
same sources, limits, tile and outline, with the clock plan of the
specification (Speed grade at 1.25 GHz, Clock trees) and the review rows
K1 to K8. The run that decided it is ``signoff-full-5`` on the layout of
``final-16`` (commit d138f4f, recorded in b513f26): SIGNOFF PASS with
``frozen`` applicable and passing and all six goals met::

    PASS  frozen       4 of 4 items passed
    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
            note: 1024 listed registers are not held to the mean arrival
    PASS  faults       12 of 12 items passed
    PASS  goals        6 of 6 items passed
    SIGNOFF PASS predecoder_1250: 31 passed; not applicable: antenna, rebuilt, record

The tile is ``predecoder_tile_1250`` as released in 1.2. The plan needed
no change to it, since the top's registers, not the tile, set the row
inputs' window.

What the trials found
---------------------

We first took the 1,024 row registers off the tree while it was built and
hung them on taps 50 ps ahead of the other registers, in 64 groups of 16
(``clock-3``). The taps lie 30 to 50 ps apart, and the groups landed 0 to
60 ps early, so a trim buffer went in front of a group that landed early.
With that (``final-2``) the row inputs took 2 hold buffers, but the rows
sat 58 ps ahead at SS, 60 ps under the mean at the earliest, which broke
both the 40 ps bound on port registers and the 100 ps across both levels.
We cut the lead to 35 and then 42 ps on estimates.

A one-corner session at FF (as sign-off times it) then read -2.2 ps on a
row input where the flow's session with both corners read +9.0 ps
(``final-3``). The first hold round at FF alone read -36.2 ps and added
4,953 buffers (``final-4``)::

    Startpoint: syndrome_data[660] (input port clocked by clk)
     135.9  135.9   clock network delay (propagated)
     181.9  181.9   clock network delay (propagated)
     -36.2   slack (VIOLATED)

The reference register of the port budgets is picked when the constraints
are read, and that session read them before its parasitics, so it picked
a register on unannotated wires, about 45 ps ahead of the mean. Every
session of the grade's top now reads the constraints after the
parasitics, and again after global routing and extraction (``final-5``).
The global-route step's estimates put the tree about 30 ps later than the
extraction at FF, so its hold repair padded inputs that did not need it;
it now repairs setup only (``final-6``). Hold buffers of 10 to 15 ps
against needs of a few picoseconds still gave 1,641 on the row inputs, so
the hold round got delay cells (``HB1xp67`` to ``HB4xp67``, which the
platform bars elsewhere, ``final-8``): 470 on the row inputs.

The stream-valid inputs then had the top's least setup: at FF alone the
hold round put a delay cell on each port net, ahead of the fan-out into
the row counter, where it cost about 80 ps at SS (``timing-4``: +36.5 ps,
against the goal of +40). A ``dont_touch`` on those nets did not keep the
cell off (``final-11``). The hold round now leaves the stream-valid inputs
to the last round, which has both corners in view and first sizes for
+48 ps of setup (``final-12``, ``timing-5``: +49.0 ps). The row registers
went last in each scan chain (``final-10``), which cut the scan paths'
hold buffers from 296 to 203.

The review's trial (``final-13``, ``signoff-full-4``) passed every check
but ``record``. It counted 1,082 hold buffers, but hold repair had also
swapped 957 input buffers for delay cells (K1), and the last round added
78 buffers for one end under the margin (K3). Both repairs now keep
nothing in hand at ends that meet the margin, and the goal check counts
the swapped buffers. Two trials for K2 and K4 (``final-14``, BUFx4 as
the smallest group buffer with a second tap search at twice the reach, and
``final-15``, the search alone) spread the row groups from 24 ps early to
44 ps late on estimates, and were taken back.

Before and after
----------------

Release 1.2 is ``signoff-full-2`` and its own checks; release 1.3 is
``signoff-full-5`` and the own checks on its layout.

===================================  ============================  =======================================
Figure                               Release 1.2                   Release 1.3
===================================  ============================  =======================================
setup at SS, top                     +26.2 ps                      +49.0 ps
hold at FF, top                      +7.3 ps                       +8.0 ps
flat timing, setup / hold            +28.0 / +7.3 ps               +37.3 / +8.2 ps
hold cells at the top                3,999                         552 (229 added, 323 swapped)
hold cells on the row inputs         3,595                         418 (97 added, 321 swapped)
hold cells on scan paths             182                           49
top's own cells as placed            29,125                        25,402
clock at the tile pins, SS / FF      185.7-191.8 / 123.1-134.3 ps  165.9-184.3 / 111.6-127.4 ps
row registers, SS                    292-319 ps                    243-265 ps (lead 17.8-40.3 on the mean)
other top registers, SS              292-323 ps                    287-308 ps
macro clock pins, SS                 249.8-268.9 ps                247.8-255.6 ps
mean of the port registers, SS / FF  301.1 / 197.4 ps              279.5 / 185.9 ps
skew across both levels, SS          33.6 ps, 79.6 ps with macros  79.0 ps, 79.0 ps with macros
port skew (listed rows left out)     14.1 ps                       25.5 ps
power at ``workload``                264.1 mW                      261.9 mW
leakage                              2.10 mW                       2.10 mW
drop of the top at virus power       1.51%                         1.40%
drop at the worst instance           1.26% (band 7, VDD)           1.25% (band 7, VDD)
===================================  ============================  =======================================

Power by group (estimates, TT, ``make power-breakdown-1250``; each macro
at its Liberty power and the specification's 4.72 mW, the tiles at their
own runs' figure):

========================================= ========= ========= ========= ========= ========= ========= ========= =========
Group, mW                                 1.2 tile  1.2 tile  1.2 top   1.2 top   1.3 tile  1.3 tile  1.3 top   1.3 top
                                          workload  peak      workload  peak      workload  peak      workload  peak
========================================= ========= ========= ========= ========= ========= ========= ========= =========
clock network                             2.779     2.781     2.669     2.671     2.779     2.781     3.352     3.354
registers and clock gates                 9.113     9.674     6.127     6.119     9.113     9.674     6.140     6.116
hold cells added                          0.339     0.268     3.704     2.923     0.339     0.268     0.118     0.094
combinational logic                       1.216     2.184     11.349    11.197    1.216     2.184     12.034    11.661
SRAM macros, Liberty                                          54.881    54.759                        54.877    54.756
SRAM macros, 4.72 mW each                                     75.520    75.520                        75.520    75.520
tile instances, at the tile's figure                          107.773   119.448                       107.773   119.448
leakage, RVT cells                        0.003     0.003     0.003     0.003     0.003     0.003     0.002     0.002
leakage, LVT cells                        0.002     0.002     0.002     0.002     0.002     0.002     0.002     0.002
leakage, SLVT cells                       0.019     0.019     0.032     0.029     0.019     0.019     0.034     0.032
leakage, SRAM macros                                          2.062     2.062                         2.062     2.062
total, equal to sign-off's figure         13.472    14.931    264.121   274.733   13.472    14.931    261.914   273.048
========================================= ========= ========= ========= ========= ========= ========= ========= =========

The top's own cells draw 21.6 mW at ``workload`` against 23.9 mW in 1.2.
The hold cells' 3.6 mW are gone, but the 64 row clock groups add 0.7 mW to
the clock network, and the 321 input buffers swapped for delay cells count
with the logic. The tile is unchanged. The macros (132.5 mW with their
Liberty figure) and the tiles (107.8 mW) are 92% of the total, so the next
saving is theirs, not the top's logic.

Open
----

- The two latest row groups of band 0 lead by about 9 ps at FF (K2) and
  carry the most delay cells; the lead check bounds them at 3 ps.
- The macro clock pins see 205.7 ps of slew at SS (1.2: 108.7 ps), within
  the macro's Liberty limit and tables (K4).
- A chain's rows are ordered by distance to the tile, not by clock group
  (K5).
- The flow reads the event outputs about 26 ps worse than sign-off (K8).
- Hold at FF keeps +8.0 ps at the top, on ``syndrome_valid[1]`` into
  ``row_valid``.
