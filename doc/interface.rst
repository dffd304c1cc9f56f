Interface
=========

The predecoder takes syndrome rows from eight readout streams, one band of
the code a stream, and sends one event word back for every row it takes.
This document gives what is seen at the ports of both levels and at the
registers, in enough detail to verify the design from. ``W`` below is the
row width, the package parameter ``ROW_WIDTH`` (128 unless the
specification says otherwise). Edges are rising edges of ``clk`` unless a
port says otherwise.

Top ports
---------

Band ``b`` (0 to 7) uses bit ``b`` of the narrow buses and bits
``[128b+127:128b]`` of the wide ones. With ``W`` below 128 the upper
``128-W`` bits of each band's row are ignored and those of an event word
are 0.

================== ===== ======= ========= ==========================================
Port               Dir   Width   Clock     Description
================== ===== ======= ========= ==========================================
``clk``            in    1                 core clock, 1.06 GHz
``rst_n``          in    1       async     core reset, active low
``syndrome_valid`` in    8       clk       a row is on the band's data bits
``syndrome_data``  in    1024    clk       syndrome rows, check ``c`` on bit ``c``
``event_valid``    out   8       clk       an event word is on the band's data bits
``event_overflow`` out   8       clk       the word is the row's defect vector
``event_first``    out   8       clk       the word belongs to row 0 of a round
``event_data``     out   1024    clk       event words
``reg_clk``        in    1                 register port clock, 100 MHz
``reg_rst_n``      in    1       async     register port reset, active low
``reg_req``        in    1       reg_clk   request, four-phase
``reg_write``      in    1       reg_clk   1 for a write
``reg_addr``       in    12      reg_clk   word address
``reg_wdata``      in    32      reg_clk   write data
``reg_ack``        out   1       reg_clk   acknowledge
``reg_rdata``      out   32      reg_clk   read data, valid while ``reg_ack`` is 1
``scan_en``        in    1                 scan shift enable, 0 in functional mode
``scan_in``        in    65      clk/reg   chain inputs: 0 to 63 on ``clk``, 64 on ``reg_clk``
``scan_out``       out   65      clk/reg   chain outputs, as ``scan_in``
================== ===== ======= ========= ==========================================

Chain ``8b+k`` of ``clk`` passes through chain ``k`` of tile ``b``. In the
RTL the scan outputs are 0 and the scan inputs are unused; the chains are
stitched in the layout.

Syndrome streams
----------------

A stream is valid-only: a row is transferred on every edge at which
``syndrome_valid[b]`` is 1, and there is no backpressure. The rows of a
round are rows 0 to 63 of the band, in order, at most one a cycle. Rounds
may follow each other back to back. The stream carries no round marker, so
a band finds row 0 by an idle gap.

Each band counts idle edges (edges with ``syndrome_valid[b]`` = 0) since
its last row, or since the end of core reset or BIST. After BIST the first
edge counted is the one after ``busy`` falls, 660 edges after the edge that
takes the start. The gap length ``G`` is the ``GAP`` register.

* A band that is not aligned drops every row. Once ``G`` idle edges have
  been counted it is aligned, and the next row is taken as row 0.
* An aligned band takes rows 0 to 63 in order, and then expects row 0
  again.
* If ``G`` idle edges are counted while an aligned band expects a row other
  than 0, the round is cut. The band sets its sticky ``align_error`` bit,
  clears its history (see below) and expects row 0.
* Core reset and BIST leave every band not aligned, so the source must keep
  each stream idle for at least ``G`` edges after core reset ends and after
  BIST ends. A stream that never pauses is dropped until it does. The
  ``aligned`` bit of ``BAND_STATUS`` shows the state.
* The source must keep every idle gap inside a round shorter than ``G``
  edges. ``G`` resets to 255, the largest value, and the host may lower it.
  ``G`` = 0 acts as ``G`` = 1.
* Each edge compares the count with the ``G`` in use on that edge. When
  ``G`` is lowered to or below the idle edges already counted, the first
  edge that uses it decides the gap. If that edge samples a row, the row is
  taken as row 0, after the round in progress is cut as above.

A band keeps a history flag. It is clear after core reset, after BIST and
after a cut round. While it is clear, the previous round's state is taken
as 0 for every check, so every syndrome 1 is a defect and there is no
time-like pair. When a round is taken whole, from row 0 after the flag was
cleared to row 63, the flag is set, and the next round compares with it.
The round in which the flag is set still runs without history.

Events
------

Every row that a band takes gives exactly one event word, in row order,
9 edges after the edge that sampled the row: a row sampled on edge ``n``
is seen by the bench at edge ``n+9``, where ``event_valid`` is 1. While
``event_valid[b]`` is 0, the band's ``event_overflow``, ``event_first``
and ``event_data`` bits are 0.

For row ``j`` of a round, with syndrome ``s``, the previous round's
syndrome ``sp`` and the previous round's unclaimed bits ``u`` for that row
(all 0 without history), each check ``c`` gives:

1. the defect ``d[c] = s[c] ^ sp[c]`` and the time-like pair
   ``t[c] = d[c] & u[c]``;
2. row pairs among the remaining defects ``e = d & ~t``. Checks ``c`` and
   ``c+1`` are linked when ``e[c]``, ``e[c+1]`` and the column mask bit
   ``col_edge[c]`` is 0. A run of linked defects is paired from its left
   end: (first, second), (third, fourth) and so on. A row pair is marked at
   its left check. A run of odd length leaves its last defect unpaired,
   and that defect is a local free defect ``L[c]``. A defect with no link
   on either side is a run of length 1, so it is in ``L``;
3. the event count ``n = popcount(t) + popcount(row pairs) + popcount(L)``.
   If ``n > 8`` the row overflows;
4. without overflow, a local free defect pairs with the free defect at the
   same check of the previous row: ``v[c] = L[c] & F_prev[c]``, where
   ``F_prev`` is the previous row's free mask, if the previous row was
   taken in this round, did not overflow and ``row_edge[j-1]`` is 0. Row 0
   never pairs. The row's free mask is ``F = L & ~v``. An overflowed row
   has ``F = 0`` and ``v = 0``.

The unclaimed bits of row ``j`` for the next round are ``F & ~v_next``,
where ``v_next`` is the next row's vertical pairs (row 63 has none). An
overflowed row leaves no unclaimed bit.

An event word without overflow has this format.

============== ====================================================
Bits           Field
============== ====================================================
``9k+6:9k``    column of event ``k`` (``k`` = 0 to 7)
``9k+8:9k+7``  kind of event ``k``
``75:72``      event count ``n``, 0 to 8
``81:76``      row index ``j``
``127:82``     0
============== ====================================================

Events are in ascending column order, and slots from ``n`` up are 0. At
one column a time-like pair and a row pair or free defect can't both
appear, because ``t`` and ``e`` are exclusive. The kinds are:

==== ======================== ====================================================
Kind Name                     Meaning
==== ======================== ====================================================
0    time-like pair           the defect pairs with the same check in the previous round
1    row pair                 the defect pairs with its right neighbour in this row
2    vertical pair            the free defect pairs with the same check of row ``j-1``
3    free defect              left to the main decoder
==== ======================== ====================================================

With overflow, ``event_overflow`` is 1 and ``event_data[W-1:0]`` is the
defect vector ``d``; the other bits are 0. ``event_first`` is 1 with the
word of row 0, with or without overflow, so the main decoder can place
words after a reset, a BIST or a cut round.

Taking back a free defect
~~~~~~~~~~~~~~~~~~~~~~~~~

A free defect is reported when its row is sent, but it may still be
claimed later: by a vertical pair in the next row, or by a time-like pair
at the same row and check in the next round. The main decoder must treat
an event of kind 2 at row ``j``, column ``c`` as taking back the free
defect that row ``j-1`` reported at column ``c``, and an event of kind 0
at row ``j``, column ``c`` as taking back the free defect that the same
row reported at column ``c`` in the previous round.

For example, with columns 30 and 31 in different patches: row 5 has a
lone defect at column 30 and the word for row 5 reports kind 3 at
column 30. Row 6 also has a lone defect at column 30; the word for row 6
reports kind 2 at column 30, and the decoder removes the free defect of
row 5. Had row 6 no defect there, the bit would stay unclaimed, and a
defect at row 5, column 30 in the next round would be reported as kind 0,
again taking back the free defect of row 5.

Register port
-------------

The port is a four-phase handshake on ``reg_clk``. The host sets
``reg_write``, ``reg_addr`` and ``reg_wdata``, then raises ``reg_req`` and
holds all four until ``reg_ack`` rises. It then lowers ``reg_req``, and
``reg_ack`` falls after it. A new request may start once ``reg_ack`` is 0.
``reg_clk`` may stop between accesses, while ``reg_req`` and ``reg_ack``
are 0.
``reg_rdata`` is the read data while ``reg_ack`` is 1 (0 for a write) and
0 while ``reg_ack`` is 0. The access itself is done in the core clock
domain. ``reg_ack`` rises on the third ``reg_clk`` edge after the edge
that samples ``reg_req`` high, and falls on the third edge after the edge
that samples it low.
A new ``GAP`` value is used by the bands from the second ``clk`` edge
after the write.

Addresses count 32-bit words. Unmapped addresses read 0 and ignore writes,
and are acknowledged like the others. Bits not listed read 0.

============= =============== ====== ==============================================
Address       Name            Access Fields
============= =============== ====== ==============================================
``0x000``     ``BIST``        RW     write bit 0 = 1: start BIST; read: bit 0 busy, bit 1 done
``0x001``     ``BIST_PASS``   R      bit ``2b`` macro A of band ``b``, bit ``2b+1`` macro B
``0x002``     ``BIST_FAIL``   R      as ``BIST_PASS``
``0x003``     ``GAP``         RW     bits 7:0 ``G``, reset 255
``0x004``     ``BAND_STATUS`` R/W1C  per band, bits ``4b+3:4b``: 0 ``aligned``,
                                     1 ``history``, 2 ``align_error`` (sticky),
                                     3 ``bist_drop`` (sticky); writing 1 to a
                                     sticky bit clears it, unless it is set
                                     again on the same edge
``0x005``     ``REVISION``    R      bits 15:8: base-layer revision, bits 7:0:
                                     metal revision (1.25 GHz grade from
                                     release 1.5); writes are ignored
``0x008+b``   ``OVERFLOW_``   R/WC   bits 15:0: overflowed event words of band
              ``COUNT_b``            ``b``, saturating at 65,535; a write clears
                                     it (added in release 1.1; from release 1.5
                                     the grade clears only on bit 0 = 1)
``0x100+16b`` band ``b``      RW     tile registers of band ``b``, below
============= =============== ====== ==============================================

Every address that the table does not list is unmapped, ``0x006``,
``0x007`` and ``0x010`` to ``0x0FF`` among them. Before release 1.5,
and in every release of the 1.06 GHz grade, ``0x005`` is unmapped as well.
In the 1.25 GHz grade ``REVISION`` names the mask set, so software tells
the grade's releases apart by it:

============================================ ============== ==================
Release                                      Mask set       ``REVISION``
============================================ ============== ==================
1.2 to 1.4                                   revision A     unmapped, reads 0
1.5, metal revision 1 of the grade top       A, metal 1     ``0x00000001``
1.6, revision B of the grade                 B, metal 0     ``0x00000100``
1.7, revision C: B's tile, C's top           C, metal 0     ``0x00000200``
============================================ ============== ==================

Bits 31:16 read 0. A later metal fix of revision C raises bits 7:0
(``0x00000201`` for the first). The 1.06 GHz grade (releases 1.0 and 1.1)
reads 0 as well, so software that serves both grades must tell them apart
by other means.

Overflow counts
~~~~~~~~~~~~~~~

Release 1.1 adds a 16-bit count for each band of the event words sent with
``event_overflow`` = 1, so that the controller's software can measure how
often a band overflows. The count of band ``b`` goes up by one on every
``clk`` edge at which ``event_valid[b]`` and ``event_overflow[b]`` are
both 1, that is, on the edge at which the decoder takes the word. At
65,535 it stays there. Words without ``event_overflow`` are not counted.

Every access, to a top or a band register, is performed on one ``clk``
edge, the perform edge: the third core edge after the register block takes
the request, the same edge on which a write of ``GAP`` or ``BAND_STATUS``
acts. Without metastability in the request's synchronizer, that is the
fifth ``clk`` edge after the ``reg_clk`` edge that samples ``reg_req``
high. A write of a count acts on the perform edge. A read returns the
count as it stands after the perform edge, and the port takes it on the
next edge. Where two things meet on one count:

* A word counted on the perform edge of a read is in the value read, and a
  word counted on the next edge is not. A read whose perform edge brings
  the count to 65,535 returns 65,535, and a read performed one edge
  earlier returns 65,534.
* A write clears the count on its perform edge. If a word is counted on
  the same edge, the count is 1 after that edge, so that no word is lost
  or counted twice across a clear.
* A write at 65,535 clears it like any other value, and counting starts
  again.
* After core reset every count reads 0 until a word is counted. A read or
  a clear that is the first access after either reset acts as at any other
  time.

Each count lives in the core clock domain. Core reset clears every count,
and a register port reset alone leaves them counting. A write that is
held through a register port reset is performed again after it, so the
count is cleared twice, and words counted between the two clears are not
seen. Words counted between a read and a later clear are in neither value
read either, so a read followed by a clear can lose words. Exact totals
come from reads alone: the host reads each count often enough that it
never reaches 65,535 (at one overflowed word a cycle, at most 61.8 us
apart at 1.06 GHz and 52.4 us at 1.25 GHz) and takes the difference of
successive values.

Metal revision 1 of the 1.25 GHz grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.5 changes two registers of the 1.25 GHz grade, in the metal
layers alone. The 1.06 GHz grade and release 1.4 of the 1.25 GHz grade keep
the behaviour above: any write clears a count, and ``0x005`` reads 0.

A write of ``OVERFLOW_COUNT_b`` clears the count only when write data bit 0
is 1, like the other action registers (``BIST``, ``COMMIT`` and the sticky
bits of ``BAND_STATUS``), which act on a 1 and ignore a 0. A host that
writes zeros to the top registers at start-up, or writes back a value that
it has read, then leaves the counts alone. A write with bit 0 = 0 is
acknowledged, reads back nothing (``reg_rdata`` is 0, as for every write)
and changes no register. Bits 31:1 of the write data are ignored. A
clearing write follows every rule of release 1.1 above. Where a write
meets a counted word on its perform edge:

================================ ========== ==================================
Write on the perform edge        Count      Count after that edge
                                 before
================================ ========== ==================================
bit 0 = 1, word counted          any        1
bit 0 = 1, no word               any        0
bit 0 = 0, word counted          0          1
bit 0 = 0, word counted          ``n``      ``n+1``, for ``n`` below 65,535
bit 0 = 0, word counted          65,535     65,535
bit 0 = 0, no word               ``n``      ``n``
================================ ========== ==================================

A write held through a register port reset is performed again after it.
With bit 0 = 1 the count is cleared twice, as in release 1.1, and with
bit 0 = 0 it is left alone both times and keeps counting. A write that is
held through a core reset is performed once, after it, on counts that the
reset has cleared.

``REVISION`` at ``0x005`` reads 1 in bits 7:0 and 0 in bits 31:8. It is a
constant of the metal layers, so it reads 1 from the first access after
either reset, in the first cycle in which an access can start, and is the
same in every mode. A write to it is acknowledged and ignored, and the next
read still returns 1. ``0x006`` and ``0x007`` stay unmapped, and the counts
keep their decode on address bits 11:3 (``0x008`` to ``0x00F``), so an
access to ``0x005`` never reaches a count and an access to a count never
reads ``REVISION``.

Revision B of the 1.25 GHz grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.6 makes new base layers for both levels of the grade. Its
registers behave exactly as those of metal revision 1 above, counts and
their clear included, except that ``REVISION`` reads ``0x00000100``
(base-layer revision 1 in bits 15:8, metal revision 0 in bits 7:0). The
ports, pins and timing at the ports are those of release 1.4.

Band registers, at ``0x100 + 16b + offset``:

====== ================= ====== ================================================
Offset Name              Access Fields
====== ================= ====== ================================================
0-3    ``COL_EDGE_n``    RW     shadow column mask bits ``32n+31:32n``
4-5    ``ROW_EDGE_n``    RW     shadow row mask bits ``32n+31:32n``
6      ``COMMIT``        RW     write bit 0 = 1: commit the shadow set; read bit 0: commit pending
8-11   ``COL_ACTIVE_n``  R      active column mask bits ``32n+31:32n``
12-13  ``ROW_ACTIVE_n``  R      active row mask bits ``32n+31:32n``
====== ================= ====== ================================================

Column mask bit ``c`` set means checks ``c`` and ``c+1`` lie in different
patches. Row mask bit ``j`` set means rows ``j`` and ``j+1`` lie in
different patches; bit 63 has no effect, since row 0 never pairs. Mask
bits at or above ``W`` in the column words read 0. Every mask resets to
all ones, so a band pairs nothing across checks or rows until its patches
are written.

Mask writes go to the shadow set. A commit marks the band's shadow set
pending, and the whole set is copied to the active masks on the edge that
takes the band's next row 0, which then runs with the new masks, as does
every later row. The rows before it all run with the old masks, so no
round runs with masks that are half old and half new. The copy for a row 0
sampled on edge ``n`` is made on edge ``n+1``, and the rules below mean that
edge. Where requests meet:

* A shadow write to a band cancels its pending commit, so a set that is
  being rewritten is never half copied. The host commits again after the
  last word.
* A shadow write on the same edge as the copy does not change the copy,
  and cancels nothing (the commit is no longer pending).
* A commit on the same edge as a row 0 is not pending for that row; the
  copy waits for the next row 0.
* A commit while one is pending leaves it pending.
* A ``COMMIT`` write with bit 0 = 0 does nothing. Writes to the read-only
  and unmapped offsets are ignored and cancel nothing.
* A read on the same edge as a write or a copy returns the value from
  before that edge.

BIST
----

Writing ``BIST`` bit 0 starts a March C- test of all 16 macros at once.
Every band stops taking rows at once, and rows that arrive during BIST
are dropped and set that band's sticky ``bist_drop`` bit. A row sampled on
the edge that takes the start is still taken, and rows from the next edge
on are dropped. BIST waits 16
edges for write-backs in flight, then runs the six March elements, ten
operations a word in all, over the 64 words with solid all-0 and all-1
data: up 0, up (read 0, write 1), up (read 1,
write 0), down (read 0, write 1), down (read 1, write 0), up (read 0).
A macro's fail bit is set at the first read that differs from the
expected data, and at the end every macro without a fail bit gets its
pass bit. Both sets of bits and ``done`` are cleared at the start. While
BIST runs, ``busy`` is 1 and every band reads not aligned and without
history. At the end ``done`` is set, every band is not aligned and its
history is clear. A start while BIST runs is ignored, including one taken
on the edge on which ``busy`` falls. ``busy`` is 1 for 659 edges from the
edge that takes the start write, and the round parity is not changed. The host
should start it only with every stream idle; mask registers may be
written during BIST.

Resets
------

Each reset input passes a synchronizer in its own clock domain, so the
logic leaves reset at a fixed edge after the pin rises. With ``k`` the
first edge that samples ``rst_n`` high, core registers take their first
non-reset value on edge ``k+3``; a row sampled on edge ``k+3`` or later is
handled by the alignment rules above. With ``m`` the first ``reg_clk``
edge that samples ``reg_rst_n`` high, the port's registers leave reset on
edge ``m+2``, and a request sampled then is taken. ``rst_n`` must be held
low for at least four ``clk`` cycles and ``reg_rst_n`` for at least four
``reg_clk`` cycles, with both clocks running, because every register is
reset synchronously.

======================== ======================================================
Event                    Effect
======================== ======================================================
core reset               All core state is cleared: alignment, history, round
(``rst_n`` low)          parity, BIST results, sticky bits and the pipeline.
                         Shadow and active masks are set to all ones and
                         ``G`` to 255, and commits are dropped. The overflow
                         counts are cleared. Rows are
                         dropped and ``event_valid`` is 0. Event words not
                         yet sent when ``rst_n`` is first sampled low may be
                         lost. No register access starts while
                         the core is in reset, and a request held through it is
                         performed after it. An access that was already
                         performed is still acknowledged, with its read data.
register reset           ``reg_ack`` and ``reg_rdata`` go to 0, and the port's
(``reg_rst_n`` low)      request and acknowledge registers on both sides are
                         cleared. The port's ``reg_clk`` registers take
                         their reset values on the third ``reg_clk`` edge
                         that samples ``reg_rst_n`` low, so ``reg_ack`` can
                         still rise on the second. An access that the reset
                         meets before then is either acknowledged with its
                         read data, or not acknowledged and performed again
                         after the reset. No access starts during it. A request held
                         through the reset is performed again after it, so a
                         write may be done twice. Every register takes that
                         without harm. Traffic, masks and BIST are not
                         affected, and the overflow counts keep counting.
======================== ======================================================

Tile ports
----------

The tile ``predecoder_tile`` serves one band. Every port is on ``clk``,
and every input is registered in the tile except the configuration
strobes. Numbers of the edges are those of the pipeline in the
specification, counted from the edge that samples the row at the top.

======================== ===== ===== ==========================================================
Port                     Dir   Width Description
======================== ===== ===== ==========================================================
``clk``                  in    1     core clock
``rst_n``                in    1     synchronous core reset, active low
``row_valid``            in    1     a row is taken, sampled on edge 1
``row_index``            in    6     its row number
``row_parity``           in    1     round parity: 0 reads macro A and writes B, 1 the reverse
``row_history``          in    1     the previous round's state is valid
``row_syndrome``         in    W     the row
``state_in``             in    256   the previous round's state of this row, from macro A or B
``state_write``          out   1     write ``state_out`` to word ``state_write_index``
``state_write_index``    out   6     row number of the write, 0 to 57
``state_write_parity``   out   1     the round parity of that row: write macro B if 0, A if 1
``state_out``            out   256   syndrome in ``[W-1:0]``, unclaimed bits in ``[128+W-1:128]``
``event_valid``          out   1     event word of a row, at edge 7
``event_overflow``       out   1     as at the top
``event_first``          out   1     as at the top
``event_data``           out   128   as at the top
``config_valid``         in    1     one-edge strobe: a register access to this tile
``config_write``         in    1     1 for a write
``config_address``       in    4     band register offset
``config_wdata``         in    32    write data
``config_rdata``         out   32    read data, loaded on the edge that samples a read strobe
``scan_en``              in    1     scan shift enable, also the clock gates' test enable
``scan_in``              in    8     chain inputs
``scan_out``             out   8     chain outputs, 0 in the RTL
======================== ===== ===== ==========================================================

Word ``j`` of a macro holds row ``j``: syndrome bits in ``[W-1:0]`` and
unclaimed bits in ``[128+W-1:128]``; other bits are written 0 and never
read. Rows 58 to 63 are never written to the macros; the tile keeps them
in its own tail store. ``state_in`` is sampled with the row on edge 1 and
is used only for rows 0 to 57 with ``row_history`` = 1. The top reads the
macro of the row's round on the edge that samples the row, at the row's
index. The write of row ``j-1`` is driven from edge 4 of row ``j`` and is
captured by the macro on edge 5.

``config_valid`` is 1 for exactly one edge for every access. For a read,
``config_rdata`` is loaded with the addressed register on the edge that
samples the strobe and holds it until the next read. A write takes effect
on the strobe's edge. ``config_rdata`` is 0 after reset.
