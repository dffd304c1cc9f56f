Specification
=============

The predecoder sits between the readout discriminators and the main
decoder of a surface-code controller that serves about 100 logical qubits
at code distance 25. Every round it takes the syndrome of 65,536 checks,
removes the defect pairs that can be explained locally, and sends the rest
to the main decoder as a few events a row. A pair is explained locally when
one check fires in two consecutive rounds (a measurement error) or when two
neighbouring checks fire in one row or in two neighbouring rows of the same
patch.

The checks of a round come in eight bands, one readout stream a band. A
band is 64 rows of ``ROW_WIDTH`` checks and is served by one tile. The
design is built in ASAP7 as two levels: the tile ``predecoder_tile``,
hardened once and placed eight times, and the top ``predecoder``, which
holds the tiles, 16 SRAM macros and the logic shared by the bands. The core
clock is 1.06 GHz. Ports, stream rules, the event word, the registers, BIST
and the resets as seen from outside are given in Interface. This document
explains how the design meets them and how it is built.

This is release 1.1. It adds a count of the overflowed event words of each
band (Overflow counts, below), made as an ECO on the signed-off layout of
release 1.0. The ECO plan says how. A second grade of the same function
runs ``clk`` at 1.25 GHz (Speed grade at 1.25 GHz, below).

Sizing
------

``ROW_WIDTH`` (``W`` below) sets both the size and the coverage of the
design. The macros are 256 bits wide and hold two bits a check, so ``W``
cannot exceed 128. Widths from 96 to 128 are accepted.

=========== ============== =============== ========================
``W``       Checks a band  Checks a round  Tail store, flops a tile
=========== ============== =============== ========================
128         8,192          65,536          1,536
96          6,144          49,152          1,152
=========== ============== =============== ========================

The sizing record (Sizing at the first synthesis) kept ``W`` at 128, the
top of the range, so a round covers all 65,536 checks. Figures below that
depend on the width are given for 128. At 96 a round would cover three
quarters of the checks, and the controller would serve fewer logical qubits.

The design's size is the one measured at 128:

================ ================ ====================================
Level            Cells as placed  Run
================ ================ ====================================
tile             21,793           ``signoff-5``
top, own cells   22,379           ``signoff-full-5``
design           196,723          eight tiles and the top's own cells
================ ================ ====================================

Tap, fill and decap cells are not counted. The design is about 10% under
the requirements' estimate of about 218,000 cells (25,000 a tile and
18,000 of the top's own), because the tile came out smaller than estimated
at full width. The top's own cells came out above their estimate, and
2,458 of them are hold buffers, most of them on the row inputs (Top clock
tree and routing). No logic was added to reach the estimate, and none was
cut.

Algorithm
---------

For row ``j`` of a round, check ``c`` has its syndrome bit ``s``. The
ring buffer supplies the same check's syndrome ``sp`` and unclaimed bit
``u`` from the previous round, both 0 while the band has no history. The
column mask ``col_edge`` and the row mask ``row_edge`` mark patch
boundaries (Interface, Register port). The tile works through six steps.

1. **Defects and time-like pairs.** The defect is ``d = s ^ sp``. A defect
   at a check that left an unclaimed free defect in the previous round is a
   time-like pair, ``t = d & u``.

2. **Runs in the row.** The other defects, ``e = d & ~t``, form runs of
   neighbours. Checks ``c`` and ``c+1`` are linked when both are in ``e``
   and ``col_edge[c]`` is 0. A segmented scan over the row gives each
   defect its place in its run, even or odd, in log2(``W``) levels.

3. **Arbitration.** A time-like pair wins over a row pair, which step 1
   already settles by taking ``t`` out of ``e``. Runs are paired from their
   left end. A defect at an even place that is linked to its right starts a
   row pair, marked at that check. A defect at an even place with no link to
   its right is left over. The left-over defects form the local free mask
   ``L``, so an odd run leaves its last defect and a lone defect is a run of
   one.

4. **Count.** Each marked position gives one event:
   ``n = popcount(t) + popcount(row pairs) + popcount(L)``. A local free
   defect gives one event whether or not it pairs with the row above, so the
   count is known before the claim loop runs. With ``n`` above 8 the row
   overflows. It is sent as its defect vector, takes part in no claim and
   leaves no free defect and no unclaimed bit.

5. **Claim loop.** A local free defect pairs with a free defect at the same
   check of the previous row of the round when the two rows lie in one
   patch: ``v = L & ~overflow & F_prev & ~row_edge[j-1]``. The row's free
   mask is ``F = L & ~overflow & ~v``, and it becomes ``F_prev`` of the next
   row. Row 0 does not pair with row 63 of the round before.

6. **Write-back.** Once row ``j`` has claimed, the unclaimed bits of row
   ``j-1`` are final, ``U = F_prev & ~v``. They are written back with that
   row's syndrome for the next round. Row 63 is final as soon as its
   ``F`` is known, because row 0 never claims from it.

The claim loop is the only path that closes on itself from one row to the
next. It is fixed at one cycle by the architecture and cannot be pipelined,
but it is one AND gate a check from the ``F`` register back to itself, so
it has nearly a whole cycle of slack. Event kinds and the rule by which a
later vertical or time-like pair takes back a free defect already reported
are given in Interface, Events.

Worked example
~~~~~~~~~~~~~~

Take columns 20 to 31 of row 5 with patches 25 checks wide, so that
``col_edge[24]`` is 1 and the other column bits shown are 0. Rows 4 and 5
lie in one patch (``row_edge[4]`` is 0). In the previous round, row 5 left
an unclaimed free defect at column 20, and in this round row 4 left a free
defect at column 25. Column 32 has no defect.

================ == == == == == == == == == == == ==
Column           20 21 22 23 24 25 26 27 28 29 30 31
================ == == == == == == == == == == == ==
``s``            1  1  0  1  1  1  0  0  1  0  1  1
``sp``           0  1  0  0  0  0  0  0  1  1  0  0
``u``            1  0  0  0  0  0  0  0  0  0  0  0
``d``            1  0  0  1  1  1  0  0  0  1  1  1
``t``            1  0  0  0  0  0  0  0  0  0  0  0
``e``            0  0  0  1  1  1  0  0  0  1  1  1
``col_edge``     0  0  0  0  1  0  0  0  0  0  0  0
odd place        0  0  0  0  1  0  0  0  0  0  1  0
row pair         0  0  0  1  0  0  0  0  0  1  0  0
``L``            0  0  0  0  0  1  0  0  0  0  0  1
``F_prev``       0  0  0  0  0  1  0  0  0  0  0  0
``v``            0  0  0  0  0  1  0  0  0  0  0  0
``F``            0  0  0  0  0  0  0  0  0  0  0  1
================ == == == == == == == == == == == ==

The run 23, 24 ends at the patch edge, so 24 and 25 are not linked and
25 is a run of one. The run 29 to 31 pairs 29 with 30 and leaves 31. The
count is 1 + 2 + 2 = 5, so the row does not overflow, and its word holds
five events in column order:

==== ====== ==== ===================================================
Slot Column Kind Meaning
==== ====== ==== ===================================================
0    20     0    time-like pair, takes back row 5's free defect of the previous round
1    23     1    row pair 23 and 24
2    25     2    vertical pair, takes back row 4's free defect at 25
3    29     1    row pair 29 and 30
4    31     3    free defect
==== ====== ==== ===================================================

Row 4 is written back with its unclaimed bit at column 25 cleared. Row 5
keeps its unclaimed bit at column 31 unless row 6 claims it with a free
defect at column 31.

Pipeline and latency
--------------------

Edges are counted from the edge that samples the row at the top's input
register. No stage holds two 128-wide log-depth structures in series.

==== ===== ====================================================================
Edge Level Registered on this edge
==== ===== ====================================================================
0    top   row and valid, and the ring-buffer read of the row is issued
1    tile  row, previous state (``state_in``), index, parity, history and the
           row mask bit ``row_edge[j-1]``
2    tile  defects, time-like flags and run places (steps 1 and 2)
3    tile  row pairs and ``L`` (step 3), group counts of sixteen checks and
           in-group prefix counts (step 4)
4    tile  overflow, ``v`` and ``F`` (step 5), write of the previous row
           driven to the macro, group offsets
5    tile  slot index of each marked position, and the macro captures the write
6    tile  compactor slot select
7    tile  event output register
8    top   event port register
9    bench word sampled at the ports
==== ===== ====================================================================

The read on edge 0 cannot wait for the row's valid bit, which is sampled on
the same edge, so its address comes from the band's row counter, which
already points at the row expected next. The overflow test sums the eight
group counts at the input of the claim loop, and the slot index of each
position is its group offset plus its prefix within the group.

The latency is 9 cycles against a bound of 13. We keep the four spare
cycles for timing fixes found in layout, not for new function. A stage
added after edge 4 costs only latency. A stage added before it also delays
the write-back, which raises the write distance ``D`` (next section) by one
and adds 2 ``W`` flops (256 at 128) to the tail store of each tile.

Ring buffer and tail store
--------------------------

Each band has two ``fakeram7_64x256`` macros, A and B, behind a wrapper. A
round reads the previous round's state from one macro and writes its state to
the other. The round parity picks them: parity 0 reads A and writes B,
parity 1 reads B and writes A. Word ``j`` holds row ``j`` (syndrome in
``[W-1:0]``, unclaimed bits in ``[128+W-1:128]``). The macros have no
write mask, so a row is written whole once both halves are final.

Row ``j`` is sampled on edge 0 and claims on edge 4, and the write of row
``j-1`` is captured by the macro on edge 5. The write distance is then
``D`` = 5 edges from the row that finishes a write to the macro edge that
takes it.

The last ``D`` + 1 rows of a round, rows 58 to 63, are not written to the
macros. The tile keeps their final state in its tail store, six slots of
2 ``W`` bits (1,536 flops at 128), and row ``58+k`` of the next round reads
slot ``k`` in place of ``state_in``. A slot is read when its row enters the
tile and rewritten on edge 5 of the following row (row 63 on its
own edge 5, because row 0 never claims from it), so it is read before it
is overwritten.

The macros are single-port, so a read and a write must not meet on one
macro at one edge.

* Within a round they cannot meet, because the round reads one macro and
  writes the other. Each write carries the parity of its row
  (``state_write_parity``), so a write still in flight when the parity
  changes goes to the macro its round wrote.
* The round parity toggles only when row 63 is taken, so the roles change
  only between rounds.
* The last macro write of a round is that of row 57, captured five edges
  after row 58 is sampled. Row 63 comes at least five edges after row 58,
  so that write lands no later than the edge that samples row 63. The next
  round's first read, for its row 0, comes at least one edge later.

With one row fewer in the tail, the write of row 58 would land on the same
edge as the next round's first read, on the macro that round reads. This is
why the tail holds ``D`` + 1 rows and not ``D``.

The same holds after the other ways a round can end. A cut round does not
toggle the parity, so the next round reads the macro the cut round read,
and writes still in flight go to the other one. Its first write (row 0,
driven when row 1 arrives) comes later than the cut round's last. BIST
drains for 16 edges before its first access, longer than any write in
flight. The row that the tile holds when BIST starts (the last row taken,
if it is one of rows 0 to 57) is written only when the band takes its
next row, after BIST. That write goes to the macro of its own round's
parity, which the next round writes, at least one edge before the next round's
first write, and the next round overwrites the word before any round
reads it. Core reset clears the pipeline, the held row and the write
strobes. History is clear after each of these, so macro contents and
tail slots left by a cut round, by BIST or by reset are not used as
state.

History and armed bits
----------------------

Each band controller keeps a history flag and an armed bit. Both are
cleared by core reset, by BIST and by a cut round. The armed bit is set
when row 0 is taken while history is clear, and history is set when row 63
is taken while armed. The top sends ``row_history`` with each row. While it
is 0, the tile takes ``sp`` and ``u`` as 0 for all rows, tail rows
included, so each syndrome 1 is a defect and there is no time-like pair.

The first whole round after a clearing event therefore runs without
history, and the round after it compares with it. Because alignment (next
section) makes the first row after any clearing event a row 0, the armed
bit acts as a second guard. It costs one flop a band and keeps a round that
began before a clearing event from setting history (Design review, R2).

Row alignment
-------------

A stream carries no round marker. Rounds are separated by the time the
readout takes to measure again, so a band finds row 0 as the first row
after an idle gap of at least ``G`` edges. Once aligned it counts rows, and
rounds may then arrive back to back. The exact rules are in Interface,
Syndrome streams. In short:

* After core reset and after BIST a band is not aligned and drops rows
  until it has counted ``G`` idle edges.
* An aligned band takes rows 0 to 63 and then expects row 0.
* A gap of ``G`` idle edges while a row other than 0 is expected cuts the
  round. The band sets its sticky ``align_error`` bit, clears history and
  armed, and expects row 0.
* The gap is decided on a row edge too. A row that comes after at least
  ``G`` counted idle edges is row 0, after a cut of the round in progress.
  With ``G`` unchanged this never acts, because the ``G``-th idle edge has
  already decided, but a ``G`` that the host lowers under a band's count
  takes effect on its first edge, whether that edge is idle or not.

This puts two rules on the source. Each gap inside a round must be shorter
than ``G``, and each stream must stay idle for at least ``G`` edges after
core reset ends and after BIST ends. A source that sends rounds back to
back without ever pausing is dropped until it pauses. The ``aligned`` bit
of ``BAND_STATUS`` shows the state of each band.

The gaps a source leaves inside a round are not known at reset, so ``G``
resets to its largest value, 255 (240 ns at 1.06 GHz). With a small reset
value, a core reset released in the middle of a round could align the band
on an ordinary gap inside the round, and a mid-round row would be taken as
row 0 (Design review, C5). The host may lower ``G`` once it knows the
largest gap the source leaves inside a round.

For example, take a source whose rounds come back to back with gaps of up
to 10 edges inside a round. After core reset the source idles for 255
edges, the band aligns, and the next row is taken as row 0. The host then
writes ``G`` = 16. If the stream later pauses for 16 edges after row 20 of
a round, the round is cut, ``align_error`` is set, history and armed are
cleared, and the next row is taken as row 0 of a round without history.

Edge masks
----------

Each tile holds a column mask (``W`` bits) and a row mask (64 bits) that
mark the patch boundaries of its band, in a shadow set and an active set.
Both sets reset to all ones, so a band pairs nothing across checks or rows
until its patches are written.

The shadow set exists because a patch change is slow compared with a
round. Six mask words and a commit take seven register accesses of about
six ``reg_clk`` cycles each, about 420 ns, while a round of 64 rows back to
back takes 60 ns at 1.06 GHz. Written directly, the masks would be half old
and half new for several rounds. The host writes the shadow set and then
commits, and the tile copies the whole set into the active set when it
registers the band's next row 0 (edge 1). The rules for writes and commits
that meet are in Interface, Register port.

The column mask is used by the scan between edges 1 and 2, so each row sees
the column mask that was active when it entered the tile. The row mask is
used later, by the claim that ends on edge 4. To keep the last rows of the
old round on the old mask, each row picks up its bit ``row_edge[j-1]`` on
edge 1 and carries it down the pipeline to the claim.

BIST
----

BIST runs March C- on all 16 macros at speed. A sequencer at the west end
of the spine drives the macros through their band controllers, and a
comparator in each band controller checks the two macros of its band. The
sequence, the result bits and the rules for rows that arrive during BIST
are in Interface, BIST.

After the start, BIST waits 16 edges. This drain covers the write-backs of
rows already taken, which land within five edges, with margin for the
registered command path from the sequencer to the band controllers. The
March test then makes ten accesses a word, 640 edges for 64 words, and the
comparators need a few edges more, so BIST takes under 700 edges (under
0.66 us). At the end no band is aligned or has history.

Overflow counts
---------------

Release 1.1 adds the registers ``OVERFLOW_COUNT_b`` (Interface, Overflow
counts). Each is a 16-bit saturating counter in the register block, in the
core clock domain, reset by the register block's copy of the core reset
like the other top registers, so it takes its first non-reset value on edge
``k+3`` (Resets, below). The register port's reset does not reach it.

The count of band ``b`` goes up on an edge at which the band's event output
registers hold ``event_valid`` and ``event_overflow`` both at 1. Their AND
is taken from the registers' outputs, so the words on the port are not
changed. The layout joins every new load to a 1.0 net near a pin that the
net already has. Where a new gate would lie more than 15 um from all of
them, a buffer at the nearest pin takes the new loads and drives the wire
to them. A 1.0 net, the event outputs' included, so gains one gate input
and a wire of a few micrometres, and its timing is kept.

A write performed to ``0x008 + b`` clears the count on its perform edge, or
sets it to 1 when an increment falls on that edge. A read selects the count
in the same read data mux as every other top register (address bits 11:3
equal to 1, bits 2:0 the band), and the port's ``read_data`` register takes
it on the edge after the perform edge, as for every top register. The read
path starts at the count and at the address register and ends at
``read_data``, one core cycle long. Every other address below ``0x100``
still decodes to nothing and reads 0.

Resets
------

No ASAP7 scan flop has an asynchronous reset, so every flop has a
synchronous reset or none. Each reset pin passes a two-flop synchronizer in
its own clock domain, behind a wrapper. Because the resets act through
clocked flops, each clock must run while its reset is low.

The core reset's synchronizer is at the west end. Its output is registered
once more at each place it is used (each band controller and the west-end
logic) so that it crosses the spine in one cycle, and the band controller's
copy drives the tile's ``rst_n`` directly. With ``k`` the first ``clk``
edge that samples ``rst_n`` high, core registers take their first non-reset
value on edge ``k+3``. The register port's reset has no such stage. With
``m`` the first ``reg_clk`` edge that samples ``reg_rst_n`` high, the
port's registers leave reset on edge ``m+2``.

========= ====================================== ================================
Edge      Core (``rst_n``)                       Register port (``reg_rst_n``)
========= ====================================== ================================
k, m      first synchronizer stage samples 1     first synchronizer stage samples 1
k+1, m+1  second stage 1                         second stage 1
k+2, m+2  distribution register 1                first non-reset value
k+3       first non-reset value
========= ====================================== ================================

A core-domain copy of ``reg_rst_n``, through its own synchronizer, holds
off new accesses. It reaches the core up to three ``reg_clk`` cycles
before the port's ``reg_clk`` registers take their reset values, and they
still take the acknowledge and read data in that time, so it clears
neither. The core clears both only when the synchronized request falls,
and a register reset lowers the request only once the ``reg_clk``
registers are in reset. What a reset of one domain alone does, and what
happens to a transfer that meets it, is given in Interface, Resets. No
port takes a transfer while the logic behind it is in reset.

Clocks and modes
----------------

========= ============================ ======== =========== ===========
Mode      Use                          ``clk``  ``reg_clk`` ``scan_en``
========= ============================ ======== =========== ===========
``func``  operation, BIST at speed     0.943 ns 10 ns       0
``shift`` scan shift                   10 ns    10 ns       1
========= ============================ ======== =========== ===========

``clk`` (1.06 GHz) runs the whole core, both levels. ``reg_clk`` (100 MHz)
is asynchronous to it and runs only the register port's side of the
handshake. Scan shifts at 100 MHz on both clocks. Uncertainty is 30 ps for
setup and 8 ps for hold in both modes.

The clock domains meet only at the register port and at the resets. The
port's request crosses into the core, and its acknowledge back, through
two-flop synchronizers. Address, direction, write data and read data cross
as qualified data, held stable by the four-phase handshake while the other
side samples them.

Timing budgets
--------------

Top ports
~~~~~~~~~

These are the port budgets of this specification's limits. They apply in
``func`` and are measured from the mean clock arrival at the port
registers.

.. list-table::
   :header-rows: 1
   :widths: 46 14 20 20

   * - Ports
     - Clock
     - Input (min, max)
     - Output (min, max)
   * - ``syndrome_valid``, ``syndrome_data``
     - ``clk``
     - 0, 0.42 ns
     -
   * - ``event_valid``, ``event_overflow``, ``event_first``, ``event_data``
     - ``clk``
     -
     - 0, 0.47 ns
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - ``reg_clk``
     - 0, 4.5 ns
     -
   * - ``reg_ack``, ``reg_rdata``
     - ``reg_clk``
     -
     - 0, 4.5 ns

An input row then has 943 - 420 - 30 = 493 ps to reach the band's input
register, across its tile on M7 (about 62 um) and the channel below it, and
an event word has 943 - 470 - 30 = 443 ps from the event port register to
the pin. The register port has more than 5 ns each way.

Tile ports
~~~~~~~~~~

The tile is hardened separately, so its ports need budgets that add up, with
the top's part of each path, to one cycle. We derive them from the top's
floorplan. For each group of tile ports we take the far end at the top and
its route, add the launch or capture time of the far end from the libraries
(flop clock-to-output about 100 ps and setup about 40 ps at SS, macro access
218 ps from the typical view plus 10% derate, macro setup 50 ps, macro clock
50 ps early) and a planning allowance for the route. The sum, rounded up, is
the tile's input or output delay, and what is left of the period less the 30
ps of setup uncertainty is the tile's. The tile's budgets are measured from
its clock pin, as the top's are from its port registers, and the flat timing
run across both levels checks the real skew.

Each tile input except the reset and the configuration strobes is
registered on edge 1, and each output comes from a register. The tile's
side of each path is therefore short, and the budgets below favour the
top. Signals that would otherwise
cross the spine in one cycle (register accesses, BIST commands and results,
the core reset) are registered in each band controller, so the far end of
each tile port is in the band controller or the macro pair next to its
tile.

The first synthesis uses the planned budgets. The route terms are replaced
from the first placement, and the budgets follow from them.

.. list-table::
   :header-rows: 1
   :widths: 24 20 26 10 10 10

   * - Ports
     - Far end at the top
     - Known part (SS)
     - Route, planned
     - Budget, planned
     - Route, placed
   * - ``row_valid``, ``row_index``, ``row_parity``, ``row_history``,
       ``row_syndrome`` (in)
     - input register and row counter in the channel beside the tile
     - clock-to-output 100 ps
     - 30 ps
     - input 0.15 ns
     - to be set from the first placement
   * - ``rst_n``, ``config_valid``, ``config_write``, ``config_address``,
       ``config_wdata`` (in)
     - band controller registers
     - clock-to-output 100 ps
     - 30 ps
     - input 0.15 ns
     - to be set from the first placement
   * - ``state_in`` (in)
     - macro A or B through the read select
     - early clock -50 ps, access 240 ps, select 30 ps
     - 80 ps
     - input 0.30 ns
     - to be set from the first placement
   * - ``state_write``, ``state_write_index``, ``state_write_parity``,
       ``state_out`` (out)
     - macro inputs through the enable select
     - setup 50 ps, early clock 50 ps, select 20 ps
     - 80 ps
     - output 0.20 ns
     - to be set from the first placement
   * - ``event_valid``, ``event_overflow``, ``event_first``,
       ``event_data`` (out)
     - event port register in the channel
     - setup 40 ps
     - 30 ps
     - output 0.10 ns
     - to be set from the first placement
   * - ``config_rdata`` (out)
     - band controller register
     - setup 40 ps
     - 30 ps
     - output 0.10 ns
     - to be set from the first placement

The minimum budgets are 0 for all ports. At the macros this holds because
the 50 ps early clock covers their 50 ps hold. ``scan_in``, ``scan_out``
and ``scan_en`` are timed in ``shift`` only, at 10 ns.

Floorplan
---------

Tile
~~~~

The tile was sized from its flop count. The plan counted about 5,000 flops
at 128 checks and about 20,000 small cells, the requirements' estimate of
25,000 cells a tile.

================================================= ===================
Group                                             Flops, planned
================================================= ===================
input registers (row, state, control)             400
pipeline, edges 2 to 6                            2,300
write-back register                               270
event output register                             130
tail store (6 rows of 256 bits)                   1,536
edge masks, shadow and active                     384
configuration and control                         50
total                                             about 5,070
================================================= ===================

With the scan flop ``SDFHx1`` (1.35 x 0.27 um, 0.365 um2), 5,000 flops take
about 1,820 um2. The other cells average about 0.084 um2 (0.31 um wide,
between a NAND2 at 0.058 um2 and an AO22 or XOR2 at 0.131 um2), so 20,000
of them take about 1,680 um2. The tile's cells come to about 3,500 um2. At
62% utilization the tile needs about 5,650 um2, which at 1.5:1 is
sqrt(1.5 x 5,650) = 92 um by 61.4 um. Rounded to whole rows of 0.27 um the
tile is about 92 x 62 um (230 rows).

The tile as built has more flops than planned (6,202, see Scan) but far
fewer other cells, 21,793 cells in all as placed. The floorplan script
takes the core from the synthesized cell area, scan flops included, at 62%
and 1.5:1, which gave a core of 91.152 x 60.750 um (225 rows) inside a
margin of 1.08 um. The outline is frozen (Frozen outlines, below).

The tile's long edge is horizontal, and all wide ports are on the long edge
that faces the spine. The tile is laid out as a bit slice, check ``c`` at
about 0.72 ``c`` um from its west end, so that the pins of a check (row
bit, two state bits in and two out) sit over its slice. The signal pins
come to about 880:

======================================================== =====
Ports                                                    Pins
======================================================== =====
``row_syndrome``                                         128
``state_in``                                             256
``state_out``                                            256
``event_data``                                           128
``config_wdata``, ``config_rdata``, ``config_address``   68
``scan_in``, ``scan_out``                                16
control and clock                                        25
total                                                    877
======================================================== =====

They are placed on M3 and M5, which have 2,555 and 1,916 tracks along the
92 um edge, so there is a pin on one track in four or five on either layer.
The tile routes M1 to M6 and brings its power out on M6 straps. The tiles
of the lower row are the same abstract mirrored about the x axis (``MX``).

Top
~~~

The top is two rows of four tiles with a spine between them:

::

          north edge: stream pins of bands 0-3 on M7, each over its tile
        [  tile 0  ][  tile 1  ][  tile 2  ][  tile 3  ]    R0, ports south
        ............ channel: band controllers ............
   west    [A0>|<B0][A1>|<B1][A2>|<B2][A3>|<B3]             macro row
   end     ............ middle channel: clock trunk ........
           [A4>|<B4][A5>|<B5][A6>|<B6][A7>|<B7]             macro row
        ............ channel: band controllers ............
        [  tile 4  ][  tile 5  ][  tile 6  ][  tile 7  ]    MX, ports north
          south edge: stream pins of bands 4-7 on M7

Every gap between blocks at the top (tile to tile, tile to macro, macro to
macro) is a channel of at most 10 um. The spine holds two rows of eight
macros, the upper bands' row under the upper tiles and the lower bands' row
over the lower tiles, with a middle channel between them. The macros are
not rotated. The two macros of a band face each other (A as ``MY``, B as
``R0``) across a channel of about 10 um that holds their pins (M4, one
vertical edge) and the band's read and enable selects. Pairs stand about
2 um apart, back to back.

A macro is 33.25 x 46.8 um, so a macro row is 8 x 33.25 + 4 x 10 + 3 x 2 =
312 um long. A tile row is 4 x 92 + 3 x 10 = 398 um, so the macro rows are
centred under the tile rows with 43 um left at each end of the spine. The
pair of band ``b`` then lies under tile ``b``, its centre at most about
35 um from the tile's centre. The west end holds the register port, the
register block, the BIST sequencer and the reset synchronizers. The band
controller sits in the channel between its macros and its tile and in the
channel between its two macros. The die height is 2 x 62 + 2 x 46.8 +
3 x 10 = 248 um, which gives a first estimate of about 400 x 250 um.

The macros block M1 to M4 only, so the state buses rise from the pair's
channel on M5 and spread over the macros and the channel on M6 to the
slices of the tile. The stream pins of band ``b`` are on the die edge over
tile ``b``, and the top routes them across the tile on M7, which the tile
leaves free. A band has 129 input and 131 output stream wires, on 92 um of
M7 at 64 nm pitch (1,437 tracks), so they take about 18% of the tracks over
the tile and leave the rest for power straps.

The plan gave the top's logic about 18,000 cells and 2,400 um2, to fit in
about 24,000 um2 of channels and spine ends. As placed it has 22,379 cells
and 2,767 um2.

Frozen outlines
~~~~~~~~~~~~~~~

The outlines of both levels are frozen with the RTL, at commit d6212ee
(RTL freeze). The tile's die follows from its synthesized cell area and
its floorplan script, which last changed at 3ddabed. The top's die follows
from the tile's and from its own floorplan script, which last changed at
f4ade0e. That change moved stream pins clear of the M7 straps and left the
die as it was. The sizes are the ``DIEAREA`` records of the routed
layouts' DEF files, at 1,000 database units a micron.

======= ================= =========== ========================= ================== ==============
Level   Die, um           Die area    Goal in the locked limits Signed off in      Outline commit
======= ================= =========== ========================= ================== ==============
tile    93.312 x 62.910   5,870 um2   at most 5,900 um2         ``signoff-5``      3ddabed
top     386.208 x 246.780 95,308 um2  at most 96,000 um2        ``signoff-full-5`` f4ade0e
======= ================= =========== ========================= ================== ==============

The top came out smaller than the first estimate. Its width is three tile
pitches and one tile, 3 x 97.632 + 93.312 = 386.208 um. The tile pitch is
the tile and a gap of 4 um, rounded up to the 0.432 um grid on which the
tile's M3 and M5 pins meet the top's tracks. Its height is two tiles, two
macros of 46.8 um and three channels of 9.714, 8.064 and 9.582 um, each
rounded down to the macros' 48 nm pin grid or to a whole row. The goals
leave less than 1% above each signed-off die, so a change that grows
either outline fails the sign-off's goal check.

Clock tree
----------

The ``clk`` trunk enters at the west end and runs along the middle channel.
At each band it branches north and south to the band controllers, the
macro pairs and the tiles' clock pins. Each tile builds its own tree to a
skew of 80 ps. The top balances to the tiles' clock pins using the tile's
insertion delay from its timing model, to a skew of 100 ps between any two
registers across the two levels. ``reg_clk`` reaches only the port logic
at the west end.

The macros need about 50 ps of hold at every input. Meeting that with
delay buffers would take 2.5 to 5 buffers on each of the 4,224 macro
inputs (16 x 264), 10,000 to 20,000 cells against the 22,379 that the top
has of its own. We take the macros' clock pins from the register tree about
50 ps before the registers' leaves instead, inside the 100 ps budget
(Design review, R8).
The read path gains those 50 ps, since the macro's output starts earlier.
The write path gives them up, and it has slack to spare, because a write
leaves a tile register on edge 4 and only crosses the channel to the macro.

Clock gates are ``ICGx1`` cells behind a wrapper, with ``scan_en`` as the
test enable. They gate register groups that load once a round or less, the
tail store slots and the masks among them.

Power and IR drop
-----------------

There is one supply, VDD and VSS. M8 and M9 carry power from a bump array
at 50 um pitch, with VDD and VSS bumps in a checkerboard. The nearest bumps
of one rail are then on the diagonal, 50 x sqrt(2) = 70.7 um apart, and
each bump feeds 5,000 um2 of its rail, twice the area of one bump site. M7
straps join M8 to the tiles' M6 straps and to the spine's grid. Over the
tiles, M7 is shared between straps and the stream wires.

The limit is 3% per rail at 1.25 times virus power. Static drop scales with
current, so at virus power the limit is 3 / 1.25 = 2.4%. It is shared 0.4%
to the tile and 2.0% to the top (Design review, R10), which at 0.7 V is
2.8 mV and 14 mV. The drops of the two levels add, so a project script adds
the tile's map to the top's drop at each instance and draws one map for
each of the eight instances.

The virus power is a planned estimate until the power runs:

================================ ================
Part                             Power, planned
================================ ================
tile, each of 8                  12 to 15 mW
macros, 16 at 4 mW               64 mW
top logic                        about 10 mW
total                            170 to 194 mW
================================ ================

A tile's 12 to 15 mW is 11 to 14 pJ a cycle at 1.06 GHz, about 2.3 to
2.8 fJ a cycle for each of its 5,000 flops with its share of clock tree and
logic. Over a 92 x 62 um tile that is 2.1 to 2.6 W/mm2, and a macro at
4 mW over its 1,556 um2 is 2.6 W/mm2, against 1.8 W/mm2 averaged over a
400 x 250 um die. The top's mesh is sized for 3.1 W/mm2 over a tile, about
20% above the upper estimate, with wide M8 and M9 straps and M7 straps over
the tiles. At that density one bump feeds 15.5 mW, 22 mA at 0.7 V,
against 13 mA for the die's average.

A tile spans 1.8 bump pitches in x and 1.2 in y, so between none and two
bumps of a rail land directly over it, depending on its offset to the
array. The instances therefore differ, the worst one governs, and each
instance is checked.

Power runs
----------

Two testbench runs give the activity for power and IR drop. Both feed all
eight bands back to back, rounds back to back, and are measured once every
band has history.

``workload`` is the power virus: every check toggles every round. Each row
is also the complement of the row before it. Each check of row ``j`` in
round ``r`` is ``(r + j) mod 2``, so the row registers and the syndrome
half of the state buses toggle on each cycle. All checks are then defects
in all rows, so each row overflows, its unclaimed bits stay 0 and the
pairing, claim and compactor stages hold still. The run also measures the
rows accepted per band per cycle over its bursts (at least 1.0) and the
largest latency seen (at most 13).

``peak`` keeps the row-to-row alternation and adds defect patterns that give
exactly eight events in every row, with time-like pairs, row pairs, vertical
pairs and free defects that change from row to row (for example two
time-like pairs, three row pairs and three local free defects, two of which
pair with the row above). The round-to-round toggle of ``workload`` is left
out, since it would make all checks defects. Check ``c`` of row ``j`` in
round ``r`` is ``(j mod 2) ^ q``, where ``q`` starts at 0 and flips wherever
the pattern places a defect. The patterns place an even number of defects at
each check over a few rounds, so ``q`` stays sparse and each row stays close
to the complement of the row before it.

Power and drop are measured for both runs through the same configuration,
and each instance's IR map is drawn at the larger of the two.

Scan
----

Each chain holds flops of one clock domain. The tile has 6,202 flops on
``clk`` in eight chains of 775 or 776. The top joins them into chains 0 to
63 on ``clk``, chain ``8b+k`` running through chain ``k`` of tile ``b``,
and spreads its own ``clk`` flops (about 2,560) over the same chains, about
40 a chain. A chain is then at most about 830 flops long, within the limit
of about 1,000. Release 1.1 adds the 128 count flops, 16 each to chains 10
to 14 and 43 to 45, which makes those chains 16 flops longer and the longest
846. Chain 64 holds the 83 ``reg_clk`` flops of the port. At 100 MHz a load
of 846 flops takes 8.5 us.

The 1.25 GHz grade stitches its chains by the same rule from its own
placement. Its top has 2,772 flops of its own, counts included, 36 to 52 a
chain, so chains 0 to 63 are 811 to 828 flops long, and chain 64 again
holds 83. The tile's chains are 775 or 776 flops, as at 1.06 GHz.

A synchronizer's first stage samples a signal from the other domain, so its
captured value is unknown. No chain ends on such a flop, so that the
output pin never follows a stage that may be metastable after capture.

Speed grade at 1.25 GHz
-----------------------

The 1.25 GHz grade is the function of release 1.1, overflow counts
included, with ``clk`` at 0.800 ns in ``func``. It drops in for the
1.06 GHz block: both levels keep the outlines, pin shapes and pin order of
the 1.06 GHz layouts, and every other target stands as for 1.06 GHz. It
is a new implementation of both levels, from the same sources, and the
1.06 GHz releases are rebuilt as they are.

======================== =========================================== ===========================================
Item                     1.06 GHz (releases 1.0 and 1.1)              1.25 GHz grade
======================== =========================================== ===========================================
levels                   ``predecoder_tile``, ``predecoder``          ``predecoder_tile_1250``,
                         (``predecoder_eco`` for 1.1)                 ``predecoder_1250``
``clk`` in ``func``      0.943 ns                                     0.800 ns
RTL                      ``rtl/``, and for 1.1 the patches in         the same: ``rtl/`` for the tile, with the
                         ``eco/``                                     patches for the top
floorplan start          die from the cell area at 62%                die, rows, tracks and pins read from the
                                                                      routed 1.06 GHz layout
macro power at virus     4 mW each                                    4.72 mW each (4 mW scaled with the clock)
======================== =========================================== ===========================================

The tile's floorplan reads the die, rows, tracks and signal pins from the
routed 1.06 GHz tile (``read_def -floorplan_initialize`` of a DEF that
holds only those), so the outline and pins are the same by construction.
The grade's netlist must fill that outline at the planned 62%, and the
floorplan stops if it is more than a percent off. The top's floorplan
script places the tiles, macros and pins from the abstracts by query, and
with the grade tile's abstract, which has the same outline and pins, it
gives the 1.06 GHz top's die, channels, pins and bump feed points. Each
grade's sign-off configuration holds it to that with a frozen table
(ports, pins, pin order and outline) against the 1.06 GHz tile and the
release 1.1 top.

Where the time comes from
~~~~~~~~~~~~~~~~~~~~~~~~~

Going from 0.943 to 0.800 ns takes 143 ps from every path. At 1.06 GHz
the tile closed with +56.7 ps on the event count (from the per-check
time-like flops into the sixteen-check group counts), and several other
paths had less than 143 ps to spare: the reset into the read data
(+60.8 ps), the segmented scan (+65.2 ps), ``row_index`` into the intake
(+78.6 ps), the claim stage behind the group counts (+81.8 ps) and the
configuration address into the shadow masks. With SLVT at 1.4% of the
cells, the same netlist would miss by about 86 ps.

The 1.06 GHz netlist was synthesized for 0.943 ns, and its cones were
mapped for area wherever that clock allowed it. Synthesis against
0.800 ns rebuilds the group counts and the overflow's fan-out for speed and
picks LVT and SLVT cells on the critical cones. In a trial it gave 19,424
cells against 19,166 (1.3% more) and 0.5% more area, with the clock met by
its own estimate. Layout repair then sizes and swaps threshold voltage by
slack. The clock tree and floorplan steps are those of 1.06 GHz. The trial
tile's worst paths at SS were the configuration address into the column
shadow mask (+40.6 ps), the write strobe into the read data (+45.0 ps),
the event count (+45.4 ps), the segmented scan (+51.8 ps) and
``row_index`` into the intake (+57.6 ps). Every check of that run passed
except ``record``, which had no row for the new level yet.

At the top the worst paths at 1.06 GHz were the band reset into the tiles
(+74.6 ps), the count increment (+84 ps) and ``syndrome_valid`` into the
row counter (+88.7 ps), all short of 143 ps. Synthesis and repair at the
grade's clock take them the same way. In the trial the top met setup at
SS by +47 ps in ``func``, on the row inputs.

Budgets across the tile boundary
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's part of each tile path (a macro access, a flop's clock-to-output,
selects, wires, and the skew between the levels) does not scale with the
clock. We measured it on the trial top at 0.800 ns, from the mean clock
arrival at the tile's registers: the arrival at each tile input, and for
each output the time from the pin to the top's capturing register. On
seven groups it was over the budgets that the 1.06 GHz tile was signed off
with, by 50 to 95 ps, so a tile that just met those budgets would fail at
the top. The 1.06 GHz tile had the slack to cover it, and flat timing
across both levels passes there. The grade's tile takes the measured part,
rounded up, as its budget, and keeps the 1.06 GHz budget where the
measured part is smaller.

========================================= ========== ======== ======================== ==============================
Tile ports                                Top part,  Budget   Left in the tile at      Tile's side
                                          measured            0.800 ns
========================================= ========== ======== ======================== ==============================
``state_in`` (macro read, select from     493 ps     500 ps   270 ps                   input register
the parity register)
``row_parity``                            345 ps     360 ps   410 ps                   input register and selects
``row_valid``                             257 ps     270 ps   500 ps                   input register
``row_index``, ``row_history``,           190 ps     250 ps   520 ps                   tail store and row mask
``row_syndrome``                                                                       selects (about 460 ps)
``rst_n``, ``config_valid``,              up to 350  400 ps   370 ps                   reset fan-out, shadow mask
``config_write``, ``config_address``,     ps                                           decode (about 330 ps)
``scan_in``, ``scan_en``
``config_wdata``                          468 ps     480 ps   290 ps                   shadow registers
``state_write*``, ``state_out``           369 ps     380 ps   390 ps                   output registers
``event_*``                               86 ps      250 ps   520 ps                   output registers
``config_rdata``                          456 ps     470 ps   300 ps                   read data registers
``scan_out``                                         400 ps   370 ps                   last flop of the chain
========================================= ========== ======== ======================== ==============================

The column "left" is 800 - 30 - budget. The configuration address and the
reset use the most of what is left, since they fan out to decoders and to
every flop. At the top the tile is timed by its timing view, so each of
these paths is also timed from end to end there.

Clock trees
~~~~~~~~~~~

The clock pin is at the west end of the die, fixed with the other pins,
and the trunk runs east along the middle channel on M4 to M6, through a
BUFx12f root and seven to nine levels of SLVT buffers (BUFx4 to BUFx12f).
The tiles' clock pins are the earliest sinks (166 to 184 ps at SS),
because each tile adds 106 to 143 ps of its own and the builder balances
the tile's registers, through its timing view, against the top's own
registers. Those arrive about 300 ps after the root at SS and 199 ps at
FF. Release 1.2 used the 1.06 GHz steps, and its row inputs closed on
3,595 hold buffers. From release 1.3 the top's tree is planned as below.

Why the row inputs take hold buffers. A row input's budget is [0, 420] ps
against the mean clock arrival at the top's registers, and sign-off takes
that mean at each corner in a session of its own. At FF a row register
balanced to the mean carries about 10 ps of derate against the reference
register (5% of a 200 ps tree at each end, with no common path credited
to a port), and it needs its hold time (about 8 ps) and 8 ps of
uncertainty. The input buffer and its wire give about 25 ps, so each row
input lacked 5 to 40 ps at FF. In release 1.2 repair also worked from
estimates that put the tree 30 ps later than the extraction at FF, and
each of the 1,024 row inputs took two to six buffers. At SS those buffers
cost about twice their FF delay, which is where the top's +26.2 ps came
from.

The plan moves the clock, not the budgets, which are the specification's:

* The 1,024 row registers (``row_syndrome``) come off the tree while it is
  built, like the macros, and are hung on taps ahead of the other
  registers, in 64 groups of 16 neighbours along each band's row. Each
  group has its own SLVT buffer, fed from the tree net whose arrival
  brings the group closest to its target, and up to three buffers more in
  front of it where the tree's levels (30 to 50 ps apart) leave it early.
  The target is 38 ps ahead of the other registers' mean on placement
  estimates (42 ps in release 1.3, which left a group of band 5 47.5 ps
  ahead at SS once the spares were in). The row registers then sit 16 to
  36 ps below the mean of all registers at SS (it moves down by about 0.38
  of the lead, since they are 38% of the registers), and 10 to 27 ps at FF.
* The macros' clock pins are hung as before, 45 ps ahead of the other
  registers' mean on estimates (12 to 31 ps at FF and 26 to 47 ps at SS on
  the extraction). Each pair's buffer is BUFx8, BUFx10 or BUFx12f, and
  delay cells ahead of it set the lead. Up to release 1.3 the buffer's own
  size set the lead, the pairs got BUFx2 and BUFx3, and their pins saw
  206 ps of slew at SS, close to the end of the macro's tables (227 ps).
  They now see 43 to 61 ps, and a project check holds them to 100 ps.
* The rest of the tree is built to a skew of 24 ps, against 60 ps at
  1.06 GHz, since the early rows take part of the 100 ps across both
  levels and pull the mean about 15 ps ahead of the other registers, whose
  late end must stay within 40 ps of it on port paths (30 ps in release
  1.3 left a port register 40.2 ps late once the spares were in).
* Hold is repaired on extracted wires in a session with FF alone, where
  the budgets' reference register is the one that sign-off picks at that
  corner, and with delay cells (``HB1xp67`` to ``HB4xp67``) in place of
  chains of buffers. Repair may also swap an input buffer for a delay
  cell, and the goal counts such a swap as a hold cell. It keeps nothing
  in hand at ends that meet the margin (Design review, K1): 10 ps on the
  row inputs, whose hold sign-off reads within about a picosecond of this
  session, and 13 ps elsewhere, since the scan path into a tile's
  ``scan_in`` read 3 ps under it. The global-route step repairs setup only,
  and its repair keeps a hold margin of -30 ps, the estimates' bias at FF,
  where its moves touch hold. The stream-valid inputs are left to the last
  round, which has both corners in view, because their fan-out into the
  row counter and the alignment logic has the top's least setup at SS.
  That round runs whenever hold is under the margin, sizes for +48 ps of
  setup, and gives each register input that still misses hold a delay cell
  of its own, so the counter's inputs keep their setup.
* The flow's output budgets count from the reference register's arrival
  on the data's side, late for setup and early for hold, as sign-off times
  them. The layout tool takes a reference pin as a capture clock, with
  reconvergence credit, and read the event outputs 26 ps worse than
  sign-off until release 1.3 (Design review, K8).
* A project check holds the row registers' lead on the mean to 5 to 45 ps
  at SS and 3 to 32 ps at FF (Design review, K7).
* Every timing session of the top's flow reads the constraints after the
  parasitics, because the reference register is picked when they are
  read.
* Each scan chain takes its row registers last, after the band's other
  flops, so it passes from a late clock to an early one once and never the
  other way, and its last row register feeds the scan output.

The row registers are listed as clocked apart for pin timing in the
grade's sign-off configuration, so that the bound of 40 ps between a port
register and the mean does not apply to them.

========================================= =============== =============== ===============================
Sink group (``func``)                     SS, ps          FF, ps          Levels from ``clk``
========================================= =============== =============== ===============================
tile clock pins (8)                       166 to 184      112 to 127      six to eight
other top registers (1,665)               287 to 308      188 to 208      eight to ten
row registers (1,024)                     243 to 265      160 to 178      the tap's level, plus one to four
macro clock pins (16)                     248 to 256      149 to 160      the tap's level, plus one to four
mean of all top registers                 about 282       about 187
========================================= =============== =============== ===============================

Row input window. With the mean at about 282 ps at SS, a row input may
arrive up to 420 ps after it, and its register closes about 800 - 30 - 10
(setup) ps after its own arrival, which is 17 to 40 ps earlier than the
mean, so each row input has about 300 to 325 ps at SS for its pin, buffer
and wire, less 5% on both clock paths (about 26 ps). It uses about 60 to
100. At FF the earliest change may come at the mean, and the register
needs it to hold until its own late arrival plus about 16 ps, so the lead
of 9 to 27 ps gives back most of what the derates take. Planned: a few
hundred row inputs with one delay cell, against 1.2's 3,595 buffers. The
two latest row groups of band 0 lead by only about 9 ps at FF, because
their nearest taps were late and the trim can only add delay (Design
review, K2), and they take the most delay cells.

Next stage. The row registers drive only the tiles' ``row_syndrome``
inputs (and their scan neighbours). That path gains the lead in setup,
which it does not need (about 440 ps at SS against the tile's budget of
250), and loses it in hold: the tile's hold requirement at its pin is
about 35 to 48 ps after its clock pin at FF, and in release 1.2 the path
had 42 ps above it. With 31 ps of lead at FF about 18 ps are left, so the
path needs no cells. The other row signals (``row_valid``, ``row_index``,
``row_parity``, ``row_history``) come from the band's own registers on the
main tree and do not change.

Skew across both levels, counting the early branch, is the span from the
earliest row register or macro to the latest tile register: about 79 ps
at SS and 69 ps at FF, against 100 ps (79.6 ps in release 1.2, set then by
the macros).

The reset pins' bound of one core period and the event outputs are timed
from the other registers, whose arrival is about 20 ps later against the
mean than in 1.2. That gives the event outputs' setup less (about +80 ps)
and their hold more. The reset paths count the same latency in the token
and at the synchronizer, so their room stays as in 1.2.

Spare cells
~~~~~~~~~~~

From release 1.4 both grade levels carry spare cells in their base
layers, so that a fix of a few gates and flops can be made in metal alone.
Spares are never part of the design's size: the size figures and the
goals on cells count them apart.

Clusters. Spares come in clusters of one fixed mix, 13 cells each, all RVT:

=========================== ======= =============================================
Cell                        Count   Use in a fix
=========================== ======= =============================================
``SDFHx1_ASAP7_75t_R``      2       a register, with a scan input for a later chain
``NAND2x1_ASAP7_75t_R``     2       any gate, with the inverters
``NOR2x1_ASAP7_75t_R``      2
``INVx2_ASAP7_75t_R``       2
``AO21x1_ASAP7_75t_R``      1       an enable or a set term
``OA21x2_ASAP7_75t_R``      1       a clear term
``XOR2x2_ASAP7_75t_R``      1       a compare or a parity bit
``BUFx6f_ASAP7_75t_R``      1       a long net, or a delay on a hold path
``TIELOx1_ASAP7_75t_R``     1       ties every input of the cluster low
=========================== ======= =============================================

A cluster is 6.4 um of row (1.7 um2) and its cells are named
``spare_K_KIND`` (``spare_3_nand2_1``). Its tie cell drives
``spare_K_tie_lo``.

Placement. The clusters are made after global placement, once the scan
chains are stitched and the ties repaired, so neither takes them. Their
sites come from the placed registers: each site is the register that
reaches the most registers not yet within reach of a site, until every
register is, and then the register farthest from every site, until the
share is met. The aimed reach is 14 um in the tile and 30 um in the top,
6 and 10 um inside the targets of 20 and 40 um, which leaves room for the
cluster's width and legalization. Detailed placement then legalizes the
cells in among the logic. The trial gave 28 clusters at each level: 364
cells, 1.6% of the tile's cells as placed and 1.4% of the top's own.

Ties, hold and DRC. Every input is tied low and every output is left open,
so a spare draws only leakage and no spare net has a timing path. The tie
net and the gates carry ``dont_touch``, so repair neither buffers the tie
net nor removes a spare. A tie cell drives 26 pins within its cluster, on
a net a few microns long.

Spare flops. A spare flop's clock pin is on the clock net of the register
whose place seeded its cluster (``clk`` in the tile, ``clk`` or
``reg_clk`` in the top), so the tree builder balances it like any
register, and a fix needs no new clock wire. The flops draw clock power:
56 a level, about 1% more clock pins. The other choice, a tied clock pin,
costs nothing in power but leaves a register untimed, which the
constraints check refuses, and a fix would then have to run a clock wire.
Spare flops are left free of ``dont_touch``, which would stop the tree
builder.

Scan and equivalence. The spares are out of every scan chain, and the
scan chains and their lengths are as without them. A spare with a tied
input and an open output changes no output or register of the design, so
equivalence and the register-transfer check compare the design's own
registers, and the spare flops stand beside them unmatched.

Room. The tile at 62% takes 28 clusters (about 48 um2, 0.9% of its core),
which places at about 68%. The top's clusters stand in the spine and the
channels between the macros, where its registers are.

Using a spare. Reach is measured from each register to the nearest
complete cluster, so it holds for a fix within one cluster's mix. A fix
that needs a second cluster reaches it at up to 25.5 um in the tile and
65.8 um at the top. Each spare stage with its detour costs about 25 ps at
SS: two inverters ahead of ``claim_loop.free[108]`` took its setup from
+75.0 to +24.8 ps. The claim loop's inputs (+65.9 ps) can take one stage
at most, and the event count (+48.7 ps) none. A spare flop is on the
clock of the register that seeded its cluster, so its clock net must be
read from the spare list before it is used. In the tile the flops of
clusters 0, 1, 5, 12 and 19 hang behind tail-store clock gates, and at the
top those of clusters 11 and 19 are on ``reg_clk``. A spare flop used on a
row input must have its clock pin moved onto its row group's buffer net
(``row_clock_K``), since on the main tree it lags the row registers beside
it by 24 to 69 ps at SS, and the row-lead check is then run on the fixed
layout with the flop counted among the rows.

Metal-only fix. A flow stage of the grade reads the routed database,
reconnects named spares from a patch file, checks that no cell was added,
removed, moved or resized (fill included), and routes only the changed
nets, then writes the DEF, netlist and GDS. A fix is signed off with
``frozen`` keeping ``base_layers`` against the routed layout and with the
whole timing check. A reconnected spare keeps its master, place and
orientation, so ``base_layers`` needs no exception for it. The list of
spares (instance, cell, place, tie net and clock net) goes out with the
hand-off, and a fix's list marks the spares that it used.

Spares that a fix may take. Every spare gate of either level may be used
within its reach, at the cost of a stage above. The spare flops are
limited by their clocks, which the base layers fix:

========= =============================== ======================================
Level     Flops that a fix may take       Flops that it may not take as a plain
                                          ``clk`` register
========= =============================== ======================================
tile      clusters 2 to 4, 6 to 11, 13    clusters 0, 1, 5, 12 and 19, behind
          to 18 and 20 to 27, on ``clk``  tail-store clock gates (only for logic
                                          of the same gated slot)
top       every cluster but 11 and 19,    clusters 11 and 19, on ``reg_clk``
          on ``clk``                      (only for the register port's host
                                          side)
========= =============================== ======================================

A flop that a fix takes is stitched into a chain in metal and listed as
used, so that the scan trace holds it to a chain. A later spin of the base
layers seeds each cluster's flops from the net ahead of any clock gate and
picks sites for each clock domain, so that every ``clk`` register of the
tile lies within 20 um of a free-running ``clk`` spare flop and every
``clk`` register of the top within 40 um, and the spare check then fails a
flop behind a gate and measures flop reach by clock root.

Metal revision 1. Release 1.5 takes three gates of cluster 27 at the top
(``spare_27_oa21``, ``spare_27_nor2_0`` and ``spare_27_ao21``) for the count
clear on write bit 0 and the ``REVISION`` register (ECO plans, Metal
revision 1 of the 1.25 GHz grade top). It takes no flop, and the tile's spares are all free. A cluster that a
fix draws on no longer counts toward reach: after revision 1 every top
register lies within 38.7 um of a complete, unused cluster.

Threshold voltage mix
~~~~~~~~~~~~~~~~~~~~~

SLVT may be at most 32% of the cells of all levels. Synthesis gives the
flops and most logic RVT and uses LVT and SLVT only where the clock needs
them, and repair swaps by slack. The trials gave 2.5% SLVT in the tile and
8 to 10% in the top's own cells, a few percent over all levels. The clock
trees are SLVT at both levels, as at 1.06 GHz.

Drop at the higher power
~~~~~~~~~~~~~~~~~~~~~~~~

Dynamic power scales with the clock, and SLVT adds leakage (about 7 times
that of RVT, but at a few percent of the cells). The trial tile drew
13.7 mW at the workload against 11.5 mW at 1.06 GHz, and dropped 0.23%
against its 0.4%. Sign-off counts each macro at its Liberty power and the
specification's 4.72 mW, about 3.5 + 4.72 mW, so about 132 mW for the 16
(112.5 mW at 1.06 GHz). The top's drop grows with its current, from 1.26% at 1.06 GHz to about
1.5% against its 2.0%, and the drop at every instance, 1.52% at
1.06 GHz, to about 1.8% against 3%. The grid, bumps and feed points are
those of the 1.06 GHz top, since the outline is the same.

Revision B of the 1.25 GHz grade
--------------------------------

Revision B is a new set of base layers for both levels of the 1.25 GHz
grade, ``predecoder_tile_1250_b`` and ``predecoder_1250_b``. It carries
the function of metal revision 1 in its RTL, and its spare cells are
placed so that the next metal fix finds a flop on the right clock and a
short detour. Releases 1.4 and 1.5 stay as they are and are rebuilt as
before. Revision B drops into their place: both levels keep the outline,
pins and pin order of release 1.4's grade layouts, which the sign-off
configurations hold with a frozen table, and the clock plan of release
1.3 (early row registers, hold at FF on extracted wires), the macro clock
branch of release 1.4, the budgets and the limits stay.

Sources. The RTL is that of release 1.1 (``rtl/`` with the patches in
``eco/``) with the patches in ``eco/revision_b/``, applied to a copy. The
RTL patch makes the count clear on write data bit 0 and adds ``REVISION``
(Interface, Metal revision 1 and Revision B). The model and bench patches
give the model the new word and make the bench read ``REVISION`` after
every reset in every run. The tile's RTL is unchanged, so its netlist is
the grade tile's, and only the top's register block differs from metal
revision 1 (``REVISION`` reads ``0x00000100`` there).

Mask-set word
~~~~~~~~~~~~~

``REVISION`` (``0x005``) names the mask set. Bits 15:8 give the base-layer
revision and bits 7:0 the metal revision; bits 31:16 read 0.

============================================= ============ ==================
Release                                       Mask set     ``REVISION``
============================================= ============ ==================
1.0 and 1.1, the 1.06 GHz grade               (no metal    unmapped, reads 0
                                              revisions)
1.2 to 1.4, the 1.25 GHz grade                revision A   unmapped, reads 0
1.5, metal revision 1 of the grade top        A, metal 1   ``0x00000001``
1.6, revision B                               B, metal 0   ``0x00000100``
1.7, revision C: B's tile, C's top            C, metal 0   ``0x00000200``
============================================= ============ ==================

The word names the mask sets of the 1.25 GHz grade only. A metal fix of
the 1.06 GHz grade would need a bit of its own to be told from release
1.5.

A later metal fix of revision C raises bits 7:0 (``0x00000201`` for the
first). The word is a constant of the layers, so it reads the same from
the first access after either reset, in every mode. Synthesis folds the
constant into the read data's logic, so raising a bit in metal takes one
spare stage on that read-data bit and the decode of ``0x005``, as metal
revision 1 did. The metal trial's read-data stage measures that cost.
Tie cells kept for each bit would make the change a move of one pin, but
a cell instance in the RTL needs a model in the bench and a keep rule in
synthesis, and the trial shows that the stage fits.

Spare plan
~~~~~~~~~~

Clusters. A cluster of revision B holds 13 cells as before, and every gate
has drive 2 or more, so that one spare stage with its detour costs at most
45 ps of setup at SS:

=========================== ======= ==============================================
Cell                        Count   Use in a fix
=========================== ======= ==============================================
``SDFHx1_ASAP7_75t_R``      2       a register
``NAND2x2_ASAP7_75t_R``     2       any gate, with the inverters
``NOR2x2_ASAP7_75t_R``      2
``INVx2_ASAP7_75t_R``       2
``AO21x2_ASAP7_75t_R``      1       an enable or a set term
``OA21x2_ASAP7_75t_R``      1       a clear term
``XOR2x2_ASAP7_75t_R``      1       a compare or a parity bit
``BUFx6f_ASAP7_75t_R``      1       a long net, or a delay on a hold path
``TIELOx1_ASAP7_75t_R``     1       ties every input of the cluster low
=========================== ======= ==============================================

A cluster is 7.3 um of row (2.0 um2, against 6.4 um and 1.7 um2 in release
1.4). The table gives the tile's cells, all RVT. At the top every gate and
the buffer is the SLVT cell of the same size (``AO21x2_ASAP7_75t_SL`` and
so on), while the flops and the tie cell stay RVT. With RVT gates one
AO21x2 or OA21x2 stage and its detour cost 48 to 62 ps of setup at SS in
the first metal trial on the top's read data and counts. The 11 SLVT gates
of each of the top's 37 clusters (407 cells) are about 0.2% of the cells
of all levels, far inside the 32% limit on SLVT, and their leakage counts
in the top's power at sign-off.

Clock of a spare flop. Each spare flop's clock pin goes on the net ahead of
every clock gate of the register that seeded its cluster, which is the
clock port's net of its domain: ``clk`` in the tile, where the tail
store's gated slots are passed over, and ``clk`` or ``reg_clk`` at the
top, which has no clock gates. The tree builder then hangs the flop on a
leaf of its domain's free-running tree and balances it like any register.
A spare flop is never on a gate's output, and never on a gate's test
enable or on ``scan_en``, which are data pins. The tree builder puts it on
the main tree, not on a row group's tap or the macro branch, whose sinks
the clock stage takes off before the tree is built. The cost is the
clock power of the spare flops, 56 in the tile and 74 at the top.

Sites. The top first places clusters where a fix is likeliest: one at the
centre of the register block's access registers (``u_regs`` decode and
perform), one at the centre of the read data registers
(``u_reg_port.read_data``), and one at the centre of each band's 16 count
registers. Each takes the clock of the registers that it stands among.
Anchors whose centres lie within 10 um of each other on one clock share
one site, because the placer puts the counts of several bands side by
side. The eight counts then have four clusters: one beside band 0's,
one beside bands 1, 3 and 4, one beside bands 2, 6 and 7, and one beside
band 5's. Then the registers of each clock are covered apart: a site is the
register that reaches the most registers of its own clock not yet within
reach of a site on that clock, until every register is. The aimed reach is
14 um in the tile and 30 um at the top, as before. More clusters then go
to the register farthest from a site on its clock until the least count
is met (280 cells in the tile, 300 at the top).

Reach. Reach is counted by clock root: from each register to the nearest
complete, unused cluster whose flops run freely on the register's own
root (the root ahead of any gate, for a gated register). The targets are
20 um in the tile and 40 um at the top. No spare flop may sit behind a
clock gate. The spare check measures both on the routed layouts, and its
list gives each spare flop's clock root.

Share. Spares stay between 1% and 2% of each level's cells as placed, out
of the scan chains, with tied inputs and open outputs, and are counted
apart from the design's size.

Detour. With a cluster inside the register block, one among the read data
registers and one beside each band's count, the register block's read data
and a count's clear and increment have spares close by. The read data
registers spread over the register block (77 to 170 um east to west), so
the cluster at their centre is not beside every bit, but on the built top
every read-data bit lies within 19.5 um of a complete cluster's OA21x2
(12.3 um for the median bit), and every count bit within 20.2 um. A fix
that needs one gate of a kind for each band's count finds four such gates
within 12 um of the counts' centres and the rest 12 to 25 um away, in the
second cluster. A metal trial
on a scratch copy of the routed top puts one spare stage into each of
these three paths, each at its worst endpoint, and reports setup at SS and
hold at FF through each path before and after, from the layout tool's
reports and from sign-off's timing of the whole trial. It is not released.
A fix that makes a new crossing with a ``reg_clk`` spare flop, a
synchronizer for a new status bit for example, extends
``constraints/predecoder_1250/crossings.sdc`` and the configuration's
crossing table with it.

Scan order by clock group
~~~~~~~~~~~~~~~~~~~~~~~~~

Each band's scan chains run as in release 1.4: chain 8b+k goes from its
port through tile b's chain k, then through ``clk`` flops near tile b, from
the k-th eighth of the band west to east, and the row registers last. In
revision B a chain takes its flops one clock group after another, so that
it steps from a later clock to an earlier one at each change of group and
scan shift needs few hold cells.

Row registers. Chain 8b+k takes exactly row group k of band b, the 16
bits ``row_syndrome[16k+15:16k]`` of that band's row register, and the
clock stage hangs the same 16 bits on one early tap. The placer keeps the
bits nearly in order along the row (in the first layout of revision B the
groups by bit and by place differed in 16 bits over five bands, at most
six in one), so a group by bit is still a run of neighbours. The chain passes from the main tree to the
early tap once, which costs hold nothing, and never from one tap to
another.

Main tree. Once the tree stands, the clock stage stitches the main-tree
part of every chain again: the flops of one leaf net in a run, each next
to the one before, and the leaves from the latest-clocked to the earliest.
Two flops a micron apart can sit on branches that part near the root, and
at FF the 5% derate of their unshared clock path gives them 10 to 19 ps
of skew that no order by place can see. A buffer that placement repair put
on an old scan connection and that drives nothing afterwards is removed.
The register-clock chain (chain 64) keeps its order by place.

The goal counts every hold cell on the way to a flop's scan input, a
tile's scan input or a scan output port.

============================================= ==================================
Layout of the top                             Hold cells on scan paths
============================================= ==================================
release 1.4                                   76 (72 at flops' scan inputs)
revision B, rows by place as in release 1.4   49 at flops' scan inputs: 33
                                              between two row taps, 15 in the
                                              main tree, 1 at chain 64's input
revision B, row groups by bit                 30 at flops' scan inputs, all in
                                              the main tree
revision B, row groups by bit and leaves      7: 3 into tiles' scan inputs, 3
                                              in the main tree, 1 at chain 64's
                                              input
============================================= ==================================

Tile budgets of revision B
~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's port budgets are the specification's and stay. The tile's
budgets split each tile path between the levels (Speed grade at 1.25
GHz, Budgets across the tile boundary). Revision B's tile is laid out, and its timing views written,
with the grade tile's budgets. On revision B's routed top two parts came
out over them, at SS from the mean clock arrival at the tile's registers:

========================================= =========== ============ ============ ==========================
Tile ports                                Top part    Grade tile's Revision B's Tile's slack at the
                                                      budget       budget       grade tile's budget
========================================= =========== ============ ============ ==========================
``scan_in`` (scan port at the west end    435.7 ps,   400 ps       460 ps       +210 ps
to band 7, behind a hold cell)            449.5 ps
``state_write*``, ``state_out``           399.0 ps,   380 ps       410 ps       +154 ps
(band 3's parity to the ring buffer's     401.4 ps
address)
========================================= =========== ============ ============ ==========================

The first part is read on sign-off's parasitics, the second on the layout
flow's. Revision B's tile is signed off and handed off with those two
budgets raised to the larger part, rounded up to the next 10 ps that
leaves more than 5 ps, and the scan inputs in a group of their own
(``constraints/predecoder_tile_1250_b/signoff``), as the 1.06 GHz tile was
after release 1.0. Every other budget is the grade tile's. The tile's
slack on both groups covers the rise, so its layout is unchanged, and flat
timing across both levels times these paths from end to end.

Targets of revision B
~~~~~~~~~~~~~~~~~~~~~

Every target of the grade stands at both levels, with these goals beside
them. Sign-off measures the first three and holds them as goals of the
configurations. The project's own checks measure the rest.

============================================= ======================================
Figure                                        Goal
============================================= ======================================
setup at SS, top and tile                     at least +40 and +35 ps
hold at FF, each level                        at least +7.3 ps
power at ``workload``, spares included        at most 264.1 mW
flat setup across both levels                 at least +28.0 ps
hold cells on the row inputs and at the top   at most 900 and 1,500
hold cells on scan paths at the top           at most 20
top's own cells, spares left out              at most 26,500
macro clock slew at SS                        at most 100 ps
spares                                        1% to 2% of each level's cells
reach by clock root, tile and top             at most 20 and 40 um
spare flops behind a clock gate               none
one spare stage at the register block and     at most 45 ps of setup at SS
the counts (metal trial)
============================================= ======================================

Targets
-------

These are the targets of this specification. Those that sign-off measures
are this specification's limits.

========================================= =====================================================
Target                                    Value
========================================= =====================================================
setup                                     SS, 0.63 V, 100 C, 5% OCV
hold                                      SS and FF, 5% OCV
clock uncertainty                         30 ps setup, 8 ps hold, both modes
``clk``, ``reg_clk``, scan shift          0.943 ns, 10 ns, 10 ns
``clk`` in the 1.25 GHz grade             0.800 ns, with every other target as above
port budgets                              as in Timing budgets, Top ports
tile utilization                          62%
top channels                              at most 10 um
SLVT cells                                at most 32% of cells
clock skew                                80 ps in a tile, 100 ps across the hierarchy
static IR drop                            3% per rail at 1.25 times virus power in every
                                          instance (0.4% tile, 2.0% top at virus power)
latency, syndrome in to event out         at most 13 cycles (planned 9)
throughput                                one row a cycle in every band, sustained
cells                                     at most 50,000 a tile and 36,000 of the top's own
                                          (21,793 and 22,379 as placed, see Sizing)
========================================= =====================================================
