=========
ECO plans
=========

The block takes changes after its layout is signed off in two ways: an ECO
that adds logic to a routed top (release 1.1) and a change made in metal
alone with the spare cells of the base layers (release 1.5).

ECO plan: overflow counts (release 1.1)
=======================================

Release 1.1 adds a 16-bit count of the overflowed event words of each
band, readable at ``OVERFLOW_COUNT_b`` (``0x008 + b``). Interface gives
what the host sees. This plan says how the change is made on the
signed-off 1.0 layout without rebuilding it, and what it may cost.

Release 1.0 is frozen: its RTL, tests, constraints and flow scripts stay
as they are, and make still rebuilds the 1.0 database from them. The
change is made in three parts:

* Patches in ``eco/`` change a copy of the sources: the RTL, the reference
  model, the testbench and the scan testbench. make applies them to
  ``build/predecoder_eco/src``.
* An ECO script on the routed 1.0 top adds the new logic to its database.
* A sign-off configuration of its own judges the result against the 1.0
  top, with the top's locked limits.

The tile is not touched. Its GDS, LEF and Liberty stay those of 1.0.

Logic
-----

The counts sit in the register block, which already performs every access
of the top registers, so the read and the clear need no new path across
the spine. A count goes up on an edge at which its band's ``event_valid``
and ``event_overflow`` output registers are both 1. The increment is the
AND of those two register outputs, so the event words themselves are not
changed and each output register gets one more gate input.

``0x008`` to ``0x00F`` decode as address bits 11:3 equal to 1, and bits 2:0
select the band. The old top registers keep their decode (bits 11:3 equal
to 0), and every other address in ``0x005`` to ``0x0FF`` still reads 0.

The count is in the core domain, as every register of the block is, and the
port takes the read data on the perform edge into its ``read_data``
register, which the handshake then holds. No new clock-domain crossing is
added, and ``read_data`` stays a qualified crossing.

========================================== ==========================
Change                                     Registers
========================================== ==========================
8 counts of 16 bits, saturating            128 new
read mux, bits 15:0 of the read data       16 changed (``read_data``)
clear decode                               none (combinational)
========================================== ==========================

Synthesis of the patched RTL, with the 1.0 settings, gives 16,176 cells
against 15,407 for 1.0 as synthesis counts them: 769 more, of which 128 are
flops. Its estimate of the worst path is the count's own increment and
saturation, at +7.7 ps at SS before layout. That estimate takes no on-chip
variation, and the 5% of sign-off costs about 44 ps on that path, so the
layout must repair it with room to spare.

Estimate
~~~~~~~~

The ECO is planned at 900 added cells: about 800 from the synthesized
cones (the counters, their clear and increment logic and the new read mux
bits), 8 clock buffers, and about 90 for buffering and hold repair on the
new nets. The ECO's sign-off goal is at most twice that, 1,800 cells.
Start cells moved: 0. The estimate was written before the script first ran
and stays the goal's basis. The run record gives the cells as built.

Layout
------

The ECO script runs on ``build/predecoder/final/predecoder.odb``:

#. Synthesize the patched RTL with the 1.0 settings.
#. Find the registers that are new, and those whose fan-in changed (the
   ones whose input cone reaches a different set of registers and ports
   than in the 1.0 synthesis).
#. Copy their fan-in cones into the database. A gate of the cone whose
   logic the routed database already computes, gate for gate through any
   buffers back to the same registers, ports and block pins, is taken from
   the database and not copied. New registers keep their RTL names and are
   swapped to scan flops, as in the 1.0 flow.
#. Reconnect the changed registers to their new cones, and remove the gates
   that then drive nothing. These are the 1.0 gates of the read data mux,
   bits 15 to 0, repair buffers included. Their names stand in the
   exceptions of the ECO's frozen table, since the 1.0 placement is frozen.
#. Remove the fill, and place the new cells by the global placer with every
   1.0 cell locked. No 1.0 cell moves.
#. Where a new cell lies more than 15 um from every pin of a 1.0 net that it
   reads, put a buffer at the nearest of those pins to drive the new loads
   (a tap). A 1.0 net so gains one input and almost no wire.
#. Join the new flops to the clock tree and the scan chains (below), and
   legalize the new cells.
#. Repair setup, slew and hold with every 1.0 cell and net held, so that
   only new cells and nets change, legalize again with the 1.0 cells
   locked, route the new and changed nets incrementally, fill, and write
   the database, DEF, netlist and parasitics.
#. Stream the GDS, and write the top's views as for 1.0.

Room
~~~~

The new cells take about 125 um2. The register block and the port's
``read_data`` registers sit in the channel at x 130 to 170 um, y 150 to
184 um, where macros take 61% of the area and logic a third of the rest.
Fill and decap cells take every other site there (252 of 491 um2), so the
script removes the fill before it places and fills again after routing.
The global placer then has the whole spine's free sites, about 13,400 um2,
and spreads the new cells at the 1.0 placement density, so no 1.0 cell
needs to move.

Clock
~~~~~

The 1.0 tree has 104 leaf nets of 2 to 49 flops (25 on average), driven
by ``BUFx8`` and ``BUFx12f`` buffers. Each band's 16 count flops get a leaf
buffer of their own, a copy of the 1.0 leaf buffer nearest them, placed
beside it and driven from its parent net, so that its latency matches its
neighbours'. A parent net takes at most two such buffers. It gains a pin
beside an existing one and keeps its 1.0 wires, so the clock of the 1.0
registers stays as it was, and no 1.0 leaf takes more load. A first trial
that placed the new leaf buffers at their flops lengthened six parent nets
by up to 142 um and moved about 1,800 1.0 registers' clocks by up to 13.5
ps.

Scan
~~~~

Each band's 16 count flops are stitched into the chain of the nearest 1.0
flop, between that flop and the next one in its chain, a different chain
for each band. The chain leaves the 1.0 flop through a buffer of its own,
and the scan enable reaches the new flops the same way, so that repair can
buffer both new nets without touching the 1.0 ones. The longest top chain
grows by at most 16 flops, from 830 to 846, still within about 1,000. The
scan-shift simulation runs through every chain with the new lengths, which
Specification, Scan gives.

Timing
~~~~~~

The event outputs keep their 470 ps budget. The net of each output
register to its output buffer gains one gate input, beside a pin that it
already has (the tap rule above), and no long wire. The count's increment
has one cycle from the output registers, across up to 300 um of spine. The
read path ends at ``read_data`` in the core domain, one cycle from the
address register. The ECO's repair aims 60 ps above the period at the slow
corner, wider than the 1.0 flow's 20 ps, since only the new cells can change
for it.

Sign-off
--------

``signoff/predecoder_eco.toml`` includes the top's locked limits
unchanged. Its ``[frozen]`` table starts from the routed 1.0 top and keeps
ports, pins, pin order, outline, placement and the clock tree. Its
exceptions are the count flops and their leaf buffers, which the clock
tree gains, and the swept gates of the old read data mux, which the 1.0
placement loses. make writes the table from the lists that the ECO script
leaves, with its reason.
Its goals are the added cells (at most 1,800) and start cells moved (0).
The bench, coverage and mutants run on the patched design, equivalence
against the resynthesized patched RTL, and every other check of the top
as for 1.0. The own checks run on the ECO'd top: flat timing, skew, SLVT
share, channels, the four-state reset check, scan shift and the drop at
every instance.


Metal revision 1 of the 1.25 GHz grade top (release 1.5)
========================================================

Release 1.5 changes two registers of the grade's top (Interface, Metal
revision 1 of the 1.25 GHz grade): a count is cleared only by a write with
bit 0 = 1, and ``REVISION`` at ``0x005`` reads 1. Both changes are
combinational, so the release takes spare gates of release 1.4's base
layers and no spare flop. The tile, the 1.06 GHz grade and release 1.4 stay
as they are.

The change is made in three parts, as for release 1.1:

* Patches in ``eco/m1/`` change a copy of the grade's sources (release
  1.1's patched copy): the register block, the reference model and the
  testbench. make applies them to ``build/predecoder_1250_m1/src``.
* A patch file of spare reconnections, ``flow/predecoder_1250_m1/metal.patch``,
  drives the metal stage on release 1.4's routed top, which make rebuilds
  from that release's unchanged sources and scripts.
* ``signoff/predecoder_1250_m1.toml`` judges the result with the grade
  top's locked limits, a ``[frozen]`` table against release 1.4's final DEF,
  and equivalence against the synthesis of the patched RTL.

From the syntheses to the patch
-------------------------------

The patched RTL is synthesized with the grade top's settings
(``make synth-m1``). ``scripts/metal_cones.py changed`` compares its
registers with those of release 1.4's synthesis. Registers whose gates are
the same in both are equal. The solver decides the rest one by one and
gives an input that tells the two apart. It finds 129 changed registers and
no new or removed one:

=========================== ========= =====================================
Registers                   Count     Every input that tells them apart has
=========================== ========= =====================================
``u_regs.overflow_count``   128       ``decoded`` = 1, ``write`` = 1,
                                      address bits 11:3 = 1,
                                      ``wdata[0]`` = 0
``u_reg_port.read_data[0]`` 1         a read of address ``0x005``
=========================== ========= =====================================

The nets of the change are then found in release 1.4's routed netlist by
their function (``scripts/metal_cones.py find``, which evaluates every net
that depends on the named registers alone, over all their values):

============================================ ============ ==================
Product of registers                         Net          Driver
============================================ ============ ==================
``decoded`` & ``write`` & address 11:3 = 1   ``_24401_``  ``remap5750``
``wdata[0]``                                 ``_10287_``  ``_28122_``
not (address 11:3 = 0)                       ``net5556``  ``rebuffer5897``
not ``address[2]``                           ``net3863``  ``rebuffer3928``
address 1:0 = 1                              ``net4528``  ``rebuffer4593``
not ``write``, ``performed`` and the port's  ``_16035_``  ``_33870_``
core-side reset released
address 11:0 = 5                             none
============================================ ============ ==================

``_24401_`` reaches the 128 count registers and nothing else, through the
clear decode of each band (five loads). The input gate of ``read_data[0]``
is ``_33874_`` (AO33), whose first product is the port's request,
``_16035_`` and ``_16033_``. ``_16033_`` is bit 0 of the read data of a
read, the output of ``_33868_`` (AO331), whose last input ``_16032_``
(from ``_33867_``) carries the counts and the top registers and whose other
inputs carry the tiles' registers. No net decodes ``0x005``, so the
revision takes two gates.

=================== =========================== ===============================
Spare               Connections                 Function
=================== =========================== ===============================
``spare_27_oa21``   A1 ``_24401_``, B           ``_24401_`` & ``wdata[0]``,
                    ``_10287_``, A2 on its tie  which takes the five loads of
                                                ``_24401_``
``spare_27_nor2_0`` A ``net5556``, B            address 11:3 = 0 and
                    ``net3863``                 ``address[2]``
``spare_27_ao21``   A1 the NOR, A2 ``net4528``, ``_16032_`` or address
                    B ``_16032_``               ``0x005``, which takes the C
                                                pin of ``_33868_``
=================== =========================== ===============================

An OR-AND gate with one OR input on its tie is an AND of the other two
inputs, so the clear costs one stage, and the revision adds one stage to
the count and top branch of the read data. ``scripts/metal_cones.py check``
holds the patch to the syntheses: the registers that its moved pins reach
in release 1.4's netlist must be exactly the 129 changed ones. With the
revision's lines taken out it fails on ``read_data[0]``
(``test-metal-cones-bad``).

Equivalence is proved by the sign-off command's ``equiv`` between the final
netlist and the synthesis of the patched RTL, register by register.

Where the spares are
--------------------

Release 1.4's register block placed the clear decode of the counts and the
read data of bit 0 at x 150 to 157 um, y 117 to 129 um. Cluster 9 stands
among them at (156.5, 117.6) um and cluster 27 at (181.4, 121.1) um. A
cluster that a fix draws on no longer holds the whole mix, so it leaves the
reach count. Without cluster 9, 15 count registers of bands 0 and 3 would
lie 40.1 to 43.4 um from a complete cluster, over the top's 40 um. Without
cluster 27 the worst register lies 38.7 um away
(``g_band[6].u_band.band_reset_n``, to cluster 21). The fix therefore takes
cluster 27, and its three gates come from it. Distances are Manhattan, from
the spare's centre to each cell that it now connects to:

=================== ===================================================== ==============
Spare               Cells                                                 Distance
=================== ===================================================== ==============
``spare_27_oa21``   ``remap5750`` (driver of ``_24401_``)                 58.2 um
                    ``_28122_`` (driver of ``wdata[0]``)                  109.1 um
                    five clear-decode gates                               33.3 to 36.4 um
``spare_27_nor2_0`` ``rebuffer5897``, ``rebuffer3928`` (drivers)          103.0, 32.4 um
``spare_27_ao21``   ``rebuffer4593``, ``_33867_`` (drivers), ``_33868_``  31.6, 32.7, 27.2 um
=================== ===================================================== ==============

``wdata[0]`` and ``net5556`` are driven from the register block's west end
near x 75 um. ``net5556`` already runs to gates at x 150 to 154 um, so it
grows by about 27 um. ``wdata[0]`` grows from about 58 um to 165 um of wire.
Cluster 27 keeps both flops, both NAND gates, the second NOR, both
inverters, the XOR and the buffer, and the other 27 clusters are unused.

Timing
------

The spares are RVT cells of drive 1 or 2, and each of these paths goes out
to cluster 27 and back, about 30 um each way. The layout tool's timing at
SS on the start and after the fix (``touched_before.rpt`` and
``touched_after.rpt`` of the metal stage) gives:

============================ =========================== ========== =========
Path through                 Start and end               Setup      Setup
                                                         before     after
============================ =========================== ========== =========
``_24401_`` (clear)          ``address[10]`` to          +142.2 ps  +56.2 ps
                             ``overflow_count[20]``
``_16032_`` (revision)       ``address[1]`` to           +132.4 ps  +45.4 ps
                             ``read_data[0]``
``_10287_`` (``wdata[0]``)   ``wdata[0]`` to band 4's    +320.6 ps  +124.6 ps
                             tile, then to the counts
============================ =========================== ========== =========

Each costs about 86 ps, well over the 25 ps of row P4, which was measured
with two inverters a few microns from their loads. The revision's gate was
first tried on the last input of ``read_data[0]``'s gate, where the same
detour took the read path's setup to +34.7 ps, under the top's goal of
+40 ps. On the count and top branch it leaves the tiles' registers, whose
read path carries the tile budget of ``config_rdata``, as they were. The
sign-off command's ``slack`` keeps the top's worst setup elsewhere. The
longer ``wdata[0]`` net also reaches the tiles' ``config_wdata[0]`` later,
but bit 31 stays that group's worst. Hold through a touched net changes
both ways (``address[1]`` to ``read_data[0]`` goes from +143.8 to +147.8
ps, ``wdata[0]`` from +37.9 to +56.5 ps), and stays far above the top's
worst.

Routing
-------

The stage rips up and reroutes the nets that the patch touches: the five
named nets above, ``_16032_``, the tie net of cluster 27 and the three new
output nets, ten in all. The router moved eight neighbours to make way, so
18 nets are rerouted, against the release's goal of at most 150, which the
sign-off command's ``frozen`` counts. The kit's DRC deck runs on a sample
of the die's 10 um windows (design review, row P6), so the run record
lists which windows over the touched nets it read.

Scan, clocks and views
----------------------

No flop is taken, so the chains, the clock tree and the scan-shift
lengths stay those of release 1.4. The scan trace and the spare check are
given the three used spares, and the spare check then holds every other
spare to its tie, counts the used ones as own cells and leaves cluster 27
out of the reach. The hand-off views of the top change where the wiring
does: GDS, DEF, netlist, SPEF and the Liberty and SDC views written from
the new database. The LEF keeps its pins and outline. The tile's views are
release 1.4's files.
