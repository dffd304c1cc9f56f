ECO 1.1: overflow counts on the routed 1.0 top
==============================================

Release 1.1 adds a 16-bit saturating count of the overflowed event words of
each band at ``0x008 + b`` (Interface, Overflow counts). The change was made
as an ECO on the signed-off 1.0 top (layout of 53f9ecd, rebuilt unchanged at
9820e33), by the ECO plan. The tile was not touched.

Cone list
---------

Synthesis of the patched RTL gave 128 new registers (the counts) and 16
changed ones, ``u_reg_port.read_data[15:0]``, whose input cone now reaches
the counts. ``scripts/eco_cones.py`` wrote their cones as an edit list: 796
gates to copy, and 31 gates that the routed database already computes from
the same registers, ports and block pins, which are taken from it.

The first list reused gates by their synthesis names (33 of them). The
sign-off run on that layout failed equivalence on 48 registers, the 16
``read_data`` bits and the counts of bands 1 and 5, and every gate-level run
failed with ``reg_rdata is 00000002 on a write acknowledge``. Layout repair of
1.0 had rebuilt parts of that logic under the old names, so a name did not
prove the function. The script now keys every gate of the routed database by
its logic back to registers, ports and block pins, looking through buffers,
and reuses a gate only on an equal key. Equivalence and the gate-level runs
then passed.

Layout trials
-------------

Each trial ran the whole ECO script on the 1.0 database (about 25 s each).

============ ======================================= ============ ========= ===================================================
Trial        Change                                  Setup (flow) Hold      Result
============ ======================================= ============ ========= ===================================================
1            new cells at the mean of their pins     -105 ps est. -         841 cells piled at (153, 153) um, 2,078 router
                                                                            violations, 618 shorts in extraction
2            global placer, 1.0 cells locked; taps   +47.6 ps     +3.5 ps   routed clean, but six leaf buffers on one parent
                                                                            net put a 1.0 reset path 27.6 ps later
3            leaf buffers beside a leaf, one a       -28.9 ps     -14.8 ps  hold misses on the new scan links, which sat on
             parent; one chain a band                                       held 1.0 nets
4            scan link and enable taps; leaf         +48.6 ps     +6.6 ps   sign-off: equivalence (above), scan enable slew
             buffers at their flops                                         0.385 ns, skew with macros 101.1 ps
5            reuse by logic key; leaf buffers from   +24.9 ps     +6.8 ps   1.0 clock arrivals up to 16.9 ps later
             the nearest parent driver
6            repair margin 60 ps                     +54.4 ps     +6.6 ps   as 5
7            leaf buffers beside the nearest 1.0     +59.8 ps     +9.6 ps   sign-off: every check passes
             leaf, two a parent at most
============ ======================================= ============ ========= ===================================================

The flow's own figures come from its extraction at SS and FF in one session.
Trial 7 is the layout of release 1.1.

The clock was the hard part. A new leaf buffer placed at its flops hangs a
wire of 20 to 140 um on its parent net, which delays every 1.0 leaf under
that parent. Placed beside an existing leaf on the same parent, it adds a pin
and almost no wire, and the long wire is the new leaf's own. Against the 1.0
layout, each with its own extraction at SS, the clock arrival of the 2,561
1.0 registers of the top moved by +0.2 to +5.8 ps (mean +1.7 ps, 41 over
5 ps) in trial 7, against up to +16.9 ps (678 over 5 ps) in trial 5. The
count flops' clocks arrive at 299.7 to 319.8 ps, the 1.0 registers' at 290.1
to 311.6 ps.

What the ECO changed
--------------------

====================================== ==========================================
Item                                   Count
====================================== ==========================================
cells added                            1,269 (goal at most 1,800, plan 900)
of them: copied gates and new flops    796 and 128
taps on 1.0 nets                       196, and 8 each for scan links and enables
leaf clock buffers                     8
repair buffers and resized new cells   the rest
cells removed                          266 (1.0 read data mux, bits 15 to 0)
cells resized                          0 (of 1.0)
cells moved                            0 (of 1.0)
nets rerouted                          2,421 (sign-off's count; the script
                                       destroyed the wires of 344 1.0 nets)
chains lengthened                      10 to 14 and 43 to 45, by 16 each, longest 846
====================================== ==========================================

Before and after
----------------

Sign-off runs of the configurations ``predecoder`` (1.0) and ``predecoder_eco``
(1.1), both with the same tile views.

=============================== ============= ==============
Figure                          1.0           1.1
=============================== ============= ==============
setup slack, SS                 +72.0 ps      +70.1 ps
hold slack, FF                  +6.8 ps       +7.4 ps
power, workload (estimate)      222.7 mW      223.1 mW
drop, sign-off's one node       1.26%         1.26%
synthesized cells (own)         15,383        16,152
placed cells (own)              22,379        23,382
cell area                       2,766.9 um2   2,896.7 um2
wire length                     600,416 um    615,541 um
=============================== ============= ==============

The event outputs' worst slack against their 470 ps budget went from
+155.6 ps (``event_overflow[3]``) to +160.2 ps, with the flow's extraction
at SS and 5% OCV. The new loads on the output nets (a tap or a gate within
6 um of the output register's inverter) cost each ``event_valid`` port 8 to
26 ps of its slack, the most on band 1 (+210.4 to +184.8 ps).

The read path to ``u_reg_port.read_data`` went from +164.3 to +148.8 ps and
the counts' own increment, now the top's worst path in the flow's figures,
is at +59.8 ps.

Verification of the change
--------------------------

The patches of the reference model and the bench add no run, since the
sign-off command takes at most twelve bench runs and 1.0 has twelve. Every
run now ends by reading all eight counts against the model (``workload``
reads 384 in every band), and three runs carry the cases of the change:

* ``overflow``: reads and clears of bands 1 and 6 in mid-traffic, words
  aimed at the edges around one access of band 2, and bands 3 and 4
  counted to saturation with real overflowed rows (read one edge before and
  on the 65,535th word, then 400 more words, then a clear in traffic).
* ``reset_traffic``: core reset in mid-traffic clears every count; a read
  and a clear held through it are performed as it ends.
* ``reset_port``: a port reset in mid-traffic leaves the counts counting;
  the first access after each of two port resets is a read, then a clear;
  the address map with a different count in each band, and writes of all
  ones to ``0x005`` to ``0x007`` and ``0x010`` to ``0x0FF``.

The twelve runs went from 7.4 s to about 20 s of simulation, most of it the
65,535 words of ``overflow``. Of the mutants of the patched design, the
draw of the sign-off run holds two in the new logic: one (``event_valid``
stuck at 1 in the increment) was proved to change no output, since
``event_overflow`` is 0 whenever ``event_valid`` is, and one (saturation
check stuck at 1) survived the first bench and is caught since band 4 takes
400 words past saturation. A draw with ``--seed 2`` holds two more, both
caught by ``workload``. Fault edits of the register block, each in a copy,
were caught by the runs named in the ECO configuration's planted faults.

Own checks of the ECO'd top
---------------------------

``make`` targets of ``flow/predecoder_eco/checks.mk`` and
``tools/eco_checks.mk`` run the 1.0 checks on the ECO's files.

========================================= ==================================== ========
Check                                     Result                               Verdict
========================================= ==================================== ========
flat timing, both levels                  setup +56.7 ps (SS), hold +7.4 ps    pass
                                          (FF, ``func`` and ``shift``)
skew across the hierarchy                 37.4 ps, 89.8 ps with the macros     pass
                                          (SS; limit 100 ps)
SLVT share                                1.9% of the top's own cells, 1.5%    pass
                                          of all levels
channels, orientations, pin sides         widest channel 9.900 um              pass
four-state reset check                    no unknown control output, counts    pass
                                          read after each reset
scan shift                                2,772 top flops on chains, 66 shift  pass
                                          runs, longest chain 846
drop at every instance, resolved          1.084% worst (band 7, VDD), top's    pass
                                          share 0.706% at virus power
power at ``peak``                         232.4 mW (1.0: 232.0 mW)             pass
========================================= ==================================== ========

What failed or went unchecked
-----------------------------

* A sign-off run of the 1.0 top started beside the tile's own run read the
  tile's folder while that run had emptied it: its ``levels`` check found
  no tile run for the GDS and its power came out at 131.0 mW, short of
  the eight tiles (``signoff-full-7``). Each level's run must follow the
  tile's, as ``make signoff`` orders them.
* The 1.0 drop check at every instance sent its verdicts through ``tee``
  without ``pipefail``, so it could not fail on a drop over the limit. It
  now fails through the pipe, as the ECO's own target does.
* The bench does not check the counts when a write is held through a port
  reset and performed twice, since it cannot see the edge of the first
  clear, nor an access whose perform edge meets the first edges of a core
  reset.

* The frozen table excepts the 266 swept 1.0 gates by name. 164 of them were
  repair cells of the 1.0 layout, and the rebuilt read mux lost that repair
  (read path +164.3 to +148.8 ps, above).
* The clock of the 1.0 registers moved by up to 5.8 ps. The sign-off command
  compares the clock tree's cells, places and sinks, not its arrivals. The
  arrival comparison above was run by hand and is not a check of the
  project.
* The flow's hold repair leaves 1.0 nets as they are. A hold miss on a 1.0
  path would need a second round, which was not needed.
