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
