Design review
=============

The architecture plan was reviewed before design work began by reviewers
who had no part in it and were given only the requirements and the plan.
They worked concrete cases through it step by step, recomputed its budgets
and reported only faults they could show with a failing case (R1 to R11).
A later reading of the plan against the requirements gave a second set of
cases (C1 to C6). Each fault was fixed in the plan unless the table says
otherwise, and Specification and Interface describe the result.

Bench runs are named as in the testbench. The run records are kept in
runs/: the sizing record after the first synthesis, the placed timing
record and the IR record. A planted fault is a patch in tests/cases/faults
that brings the failing case back. The sign-off command's faults check
applies each one to a copy of the project, and the named bench run or own
check must then fail. A row without a fault says why, and names the run
that shows it.

.. list-table::
   :header-rows: 1
   :widths: 5 8 33 34 20

   * - Case
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - R1
     - high
     - Core reset ends while row 37 of a burst is on the stream. The band
       counts it as row 0, so every later round is shifted by 37 rows and
       pairs across band and patch edges. BIST ending inside a burst does
       the same.
     - A band aligns its row count on an idle gap of ``G`` edges after core
       reset and after BIST. A gap of ``G`` in mid-round cuts the round,
       realigns and sets the sticky ``align_error`` bit.
     - ``reset_traffic``, ``cut_round``, fault ``r1_align_at_reset``
   * - R2
     - medium
     - Rows 0 to 19 arrive, BIST runs in the pause, rows 20 to 63 follow.
       The round looks whole, history is set, and the next round compares
       with March data as its previous state.
     - Armed bit: history is set at row 63 only if row 0 of that round was
       taken after history was cleared.
     - ``bist_gap``, fault ``r2_history_through_bist``
   * - R3
     - high
     - Core reset alone cleared the edge masks to 0, so the first rows after
       it paired across every patch edge (defects at columns 24 and 25 with
       patches 25 wide).
     - Masks reset to all ones, so nothing pairs until the patches are
       written.
     - ``reset_masks``, fault ``r3_masks_reset_zero``
   * - R4
     - medium
     - A patch change written word by word spans several back-to-back
       rounds, and one of them runs with masks half old and half new.
     - Shadow masks and a commit that copies the whole set at the next
       row 0.
     - ``commit``, fault ``r4_masks_written_live``
   * - R5
     - medium
     - Register reset alone while the host raises a BIST start: the
       ``reg_req`` pin fed the core synchronizer directly, so the write was
       done with the port in reset. Core reset just after an access:
       ``reg_ack`` still rose, with cleared read data.
     - ``reg_req`` is registered in a flop that ``reg_rst_n`` clears, and
       that flop is synchronized. A core-domain copy of ``reg_rst_n`` clears
       the core-side acknowledge and read data. No access starts while the
       core is in reset. Interface, Resets gives each outcome.
     - ``reset_port``, ``reset_traffic``, faults
       ``r5_request_pin_in_reset`` and ``r5_read_data_core_reset``. The
       first is caught because the request then reaches the core ahead of
       its address and data, not by a write in reset.
   * - R6
     - medium
     - At ``ROW_WIDTH`` 96 a round covers 49,152 checks, not 65,536.
     - None. Widths from 96 to 128 are accepted because the width sets size
       and throughput. Specification, Sizing states the coverage at the
       chosen width.
     - sizing record. No fault, since the width is a choice within the
       accepted range.
   * - R7
     - medium
     - Under the virus set every row overflows, so the pairing and compactor
       flops hold still, while a legal pattern with eight events a row draws
       more.
     - ``workload`` stays the virus. A second run, ``peak``, is measured for
       power and drop through the same configuration, and each instance's
       IR map is drawn at the larger of the two.
     - ``workload``, ``peak``, IR record. No fault, since the choice shows
       only in the power and drop figures.
   * - R8
     - medium
     - The macros need about 50 ps of hold at every input. Met with delay
       buffers, that costs 10,000 to 20,000 cells at a top planned at
       18,000.
     - Macro clock pins hang on the register tree about 50 ps early, inside
       the 100 ps skew budget. Any hold buffers are counted in the top's
       cells.
     - hold at FF in the top's sign-off run, buffer count in the top's
       clock tree and routing record. No fault, since only a new layout
       shows it.
   * - R9
     - high
     - Stage 3 held the run scan, a 128-input count and the overflow test in
       series, about 1,025 ps of logic against about 763 ps at SS with OCV.
     - Run scan in stage 2, group counts and prefixes in stage 3, overflow
       at the claim loop's input in stage 4, slot index in stage 5. Latency
       9 of 13, write distance and tail store unchanged.
     - setup at SS in the tile's sign-off run, worst paths by stage in
       the placed timing record. No fault, since only a new layout shows
       it.
   * - R10
     - high
     - A top share of 1.7% at virus power is too small for the density over
       a tile, and the checkerboard doubles the current of each bump.
     - Split changed to 0.4% tile and 2.0% top. The top's mesh is sized for
       the density over a tile, with wide M8 and M9 straps and M7 straps over
       the tiles.
     - ``ir`` in both levels' sign-off runs, and ``make ir-instances`` for
       every instance (IR record). No fault, since only a new power grid
       shows it.
   * - R11
     - medium
     - The tile was taken as 3,000 um2 of cells, but 5,000 flops and 20,000
       small cells need about 3,500 um2. A column of macros under each tile
       then leaves gaps of 25 um or more, over the 10 um channel limit.
     - Tile sized from the flop count, about 92 x 62 um. The spine holds two
       rows of eight macros with channels of at most 10 um, centred under the
       tile rows, and the shared logic at the west end.
     - ``make check-floorplan-tile``, fault ``r11_tile_sized_small``,
       sizing record. The channels are held by ``make check-channels-top``,
       with no fault, since only a new floorplan moves them.
   * - C1
     - medium
     - With identical rows inside a round, the power runs leave most data
       flops still: the row registers and the syndrome half of the state
       buses change once in 64 cycles.
     - Rows alternate in ``workload`` (each row the complement of the one
       before), and ``peak`` keeps the same row-to-row alternation.
     - ``workload``, ``peak``, IR record. No fault, since the stimulus
       shows only in the power figures.
   * - C2
     - high
     - After a short round the band realigned but kept its history flag, so
       the next round compared with state shifted by the missing rows.
     - A cut round clears history and armed.
     - ``cut_round``, fault ``c2_cut_keeps_history``
   * - C3
     - high
     - An overflow word carries no row index, so after a reset or a
       realignment the main decoder cannot tell which row a word belongs to.
     - ``event_first`` per band, set with the word of row 0 and carried
       through the tile.
     - ``reset_traffic``, ``cut_round``, ``overflow``, fault
       ``c3_overflow_without_first``
   * - C4
     - medium
     - Shadow writes made while a commit was pending were copied with it,
       giving a mask partly from the old set and partly from the new.
     - A shadow write cancels the band's pending commit, and the pending bit
       can be read. A write on the edge of the copy does not change the copy.
     - ``commit``, fault ``c4_commit_not_cancelled``
   * - C5
     - high
     - Core reset cleared ``G``, so a band released in mid-round aligned at
       once and took a mid-round row as row 0.
     - ``G`` resets to 255, its largest value, and the source keeps gaps
       inside a round shorter than ``G``.
     - ``reset_masks``, ``reset_traffic``, fault ``c5_gap_reset_zero``
   * - C6
     - medium
     - With rounds back to back, a band never sees a gap after core reset
       and never restarts.
     - The source leaves each stream idle for ``G`` edges after core reset
       and after BIST. ``BAND_STATUS`` has an ``aligned`` bit per band.
     - ``reset_traffic`` (reset under back-to-back traffic), fault
       ``c6_aligned_always_read``

Release 1.1
-----------

The ECO that adds the overflow counts (ECO plan) had the same review: a
reviewer with no part in the change read the requirements, the
specification change and the plan, worked the cases of each reset alone in
mid-traffic, the read path, the load on the event outputs, the room in the
spine and the scan chains, and reported seven faults (E1 to E7). The first
ECO layout was at hand, and E3 to E5 use its figures. The reviewer found no
fault in the resets of each domain alone, the address decode, the clear and
increment on one edge, or the event outputs' budget, which the tap rule
keeps (every event port at +163.8 ps or more in that layout). The planted
faults of these rows are edits of the patched register block, and the
ECO's configuration lists them.

.. list-table::
   :header-rows: 1
   :widths: 5 8 33 34 20

   * - Case
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - E1
     - medium
     - Interface put a read and a write of a count on one perform edge, and
       said a read returns the count from before it. A top register's read
       data is taken on the edge after the perform edge, so a word counted on
       the perform edge is in the value read (5 reads as 6), and a read whose
       perform edge saturates the count returns 65,535, not 65,534.
     - Interface, Overflow counts, and Specification now say that a read
       returns the count as it stands after the perform edge, taken on the
       next edge. The RTL was not changed.
     - ``overflow`` (reads and clears aimed at the edges around the perform
       edge, a read one edge before and on the saturating edge), fault
       ``e1_clear_one_edge_late``
   * - E2
     - medium
     - Interface promised that a read, a clear and a second read lose no
       word. Words counted between the first read's capture and the clear are
       in neither read: 94 words at one overflowed word a cycle.
     - The promise is gone. Interface says which words a read followed by a
       clear loses, and that exact totals come from reads alone, at most
       61.8 us apart at full rate (52.4 us in the 1.25 GHz grade).
     - ``overflow`` (clears of bands 1 and 6 in mid-traffic, every read
       checked exactly), fault ``e2_clear_drops_word_on_its_edge``
   * - E3
     - medium
     - The first layout hung the eight new leaf buffers, placed at their
       flops, on parent nets whose drivers lay 20 to 159 um away. Six 1.0
       parent nets grew by 38 to 142 um, about 1,800 1.0 registers' clocks
       came up to 13.5 ps later, and a 1.0 hold path fell from +13.9 to
       +6.6 ps at FF. The frozen clock tree check compares cells, places
       and sinks, not arrivals.
     - Each new leaf buffer is a copy of the 1.0 leaf nearest its flops,
       placed beside it on the same parent, at most two on a parent, and
       the parents keep their wires. The 1.0 registers' clocks now move by
       +0.2 to +5.8 ps (mean +1.7).
     - ECO record (arrival comparison), ``check-skew-eco``, sign-off hold
       +7.4 ps at FF
   * - E4
     - low
     - Rebuilding ``read_data[15:0]`` from the new synthesis and sweeping
       the old cones removes 266 1.0 cells, 164 of them repair cells, which
       must then be excepted by name. The read path loses its 1.0 repair.
     - None: the ECO copies the synthesized cones, as the rule for ECOs
       asks. The 266 names stand in the frozen table, which make writes from
       the script's list. The read path keeps +148.8 ps (1.0: +164.3 ps).
     - ``frozen``, ``equiv``, ECO record
   * - E5
     - low
     - The plan's figures were on the wrong basis: the synthesis estimate of
       +7.7 ps on the count's increment takes no OCV (about -36 ps with it),
       the cell delta was 793 against 769, the room figure counted macro area,
       and no new cell could be legalized in rows that fill and decap take
       whole.
     - The plan now gives the delta of 769, the estimate without OCV, the
       room as it is, and the fill removed before placement. The ECO's
       repair aims at 60 ps of setup margin. The 900-cell estimate stays as
       written before the first run (1,269 built, goal 1,800).
     - ``goals``, ``slack`` (setup +70.1 ps), ECO record
   * - E6
     - low
     - Interface listed 0x005 to 0x007 and 0x010 to 0x0FF as unmapped and
       left out 0x180 to 0xFFF.
     - Interface says that every address the table does not list is
       unmapped.
     - ``reset_port`` (writes of all ones to 0x005 to 0x007 and to 0x010 to
       0x0FF read back 0 and change no register), fault
       ``e6_counts_on_address_bit_3``
   * - E7
     - low
     - The plan pointed to Specification, Scan for the new chain lengths,
       which still gave the 1.0 ones (at most about 830).
     - Specification, Scan gives the chains as the ECO leaves them (chains
       10 to 14 and 43 to 45 at 16 more flops, longest 846).
     - ``scan-shift-eco`` (66 passed)

Speed grade at 1.25 GHz
-----------------------

The plan of the 1.25 GHz grade (Specification, Speed grade at 1.25 GHz)
had the same review, after a first trial layout of both levels: a reviewer
with no part in it read the requirements and the plan and worked the
tile's worst paths, the tile's pin timing as the top sees it, hold at FF,
the event outputs, the reset pins, the macro read path, the SLVT share,
the drop in every instance and the clock tree through it, with the trial's
reports. Six faults came back (S1 to S6). The reviewer found no fault in
hold (tile +9.2 ps, top +7.7 ps, macro inputs +28.9 ps at FF in the
trial), the event outputs (+87.2 ps against the plan's +32 ps), the macro
read path (+383.1 ps into ``state_in``, macro clocks 43 to 55 ps early
with no hold buffer on the 4,224 macro inputs), SLVT (3.6% of all levels'
cells), the floorplan start, the scan chains or the latency.

.. list-table::
   :header-rows: 1
   :widths: 5 8 33 34 20

   * - Case
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - S1
     - medium
     - The tile's port budgets did not add up with the top's measured part
       on seven groups at 0.800 ns (``row_parity`` 345 ps against 250,
       ``config_wdata`` 468 against 400, ``state_out`` 369 against 300,
       ``state_write_parity`` 367, ``state_in`` through the read select 493
       against 430, ``config_rdata`` 456 against 400, ``state_write`` 350).
       A tile that just met them would pass alone and fail at the top by up
       to 95 ps. The 1.06 GHz budgets have the same gap (up to 157 ps),
       covered there by the tile's slack.
     - The grade's tile takes the measured part, rounded up, as its budget
       (Specification, Budgets across the tile boundary): ``state_in``
       500 ps, ``row_parity`` 360, ``row_valid`` 270, ``config_wdata`` 480,
       write-back 380, ``config_rdata`` 470. The 1.06 GHz constraints stay
       as released.
     - Tile sign-off at the new budgets, the top's sign-off timing through
       the tile's view, ``flat-timing-1250``, and from release 1.3
       ``check-budgets-1250``. Run once on the 1.06 GHz tops against their
       tile's budgets as released, that check finds five of six groups over
       on both the 1.0 and the 1.1 top: ``state_in`` 618 ps against 430,
       the row group 393 and 396 ps against 250 (``row_parity``), the
       spine's inputs 511 and 521 ps against 400 (``config_wdata``), the
       write-back 407 ps against 300 and the read data 500 ps against 400.
       The largest gap is 188 ps, not 157. Those budgets stay as released,
       and flat timing across both levels passes there.
   * - S2
     - low
     - The plan's account of the 143 ps named only the event count, but
       the trial tile's worst paths were port paths (configuration address
       +40.6 ps, write strobe into the read data +45.0 ps), and
       ``row_index`` drives the tail store and row mask selects ahead of its
       register (about 460 of its 520 ps).
     - The plan names those paths and gives the tile's side of each port
       group.
     - Tile sign-off setup report
   * - S3
     - low
     - The plan said the trial tile passed every check, but that run's
       verdict was FAIL on ``record`` (no row for the new level yet).
     - The plan says so. The grade's whole runs are recorded with
       ``--record``.
     - ``record`` in the grade's sign-off runs
   * - S4
     - low
     - The plan said the top's registers wait for the latest tile, but the
       tile pins are the earliest sinks of the top's tree (about 180 ps),
       and a trial that brought them 15 ps earlier moved the registers not
       at all. The registers' latency comes from the top's own tree.
     - The plan gives that cause. The tree steps stay those of 1.06 GHz,
       and the cost shows in the row inputs' hold buffers.
     - Clock arrivals in the grade record
   * - S5
     - low
     - The new reset token also gave ``reg_rst_n`` about twice the room it
       had (about 670 ps against 320), which the plan did not say, and the
       constraint's reason read as if clock latency were left out of the
       reset paths, though the token's arrival counts it.
     - The plan and the constraint give the room of each pin in each mode.
       Neither pin may take more than one core period.
     - ``slack`` (``rst_n`` and ``reg_rst_n`` in both modes)
   * - S6
     - low
     - The plan took the 16 macros at 75.5 mW, but sign-off adds the
       4.72 mW to each macro's Liberty power, about 132 mW for the 16.
     - The plan states Liberty plus 4.72 mW. The drop estimate scaled the
       whole current and stands.
     - ``power`` (``macro_power_mw``) of the grade's top


Clock and row-input recovery of the 1.25 GHz top
------------------------------------------------

The clock plan of release 1.3 (Specification, Speed grade at 1.25 GHz,
Clock trees) had the same review, on a trial layout of the new top
(``final-13`` in the table of runs): a reviewer with no part in it read
the requirements and the plan and worked the row inputs of the bands
farthest from the clock pin, the row registers into the tiles, scan shift
across early and late flops, BIST on the early macros, the event outputs,
the reset pins, the skew across both levels, the port skew rule and the
drop in every instance, in timing sessions of one corner each. Eight
faults came back (K1 to K8). The trial met every timing check.

The reviewer found no fault in the row inputs of the bands farthest from
the pin (bands 3 and 7: +136.4 and +141.2 ps at SS, +18.2 and +16.6 ps at
FF), the row register into the tile's ``row_syndrome`` (+446.1 ps at SS,
+17.1 ps at FF, no cell on the path), scan shift at FF (late-to-early
hops +34.7 ps, tile to first top flop +36.2 ps, ``scan_out`` +56.4 ps,
every chain ending on a row register), the macros (input hold +30.4 ps at
FF with no hold cell on the 4,224 inputs, march writes +158.5 ps and the
read into ``state_in`` +230.7 ps at SS), the event outputs (+80.6 ps at SS,
+65.5 ps at FF), the reset pins (``rst_n`` +393.1 ps, ``reg_rst_n``
+613.3 ps at SS), the skew across both levels (79.0 ps at SS, 68.6 ps at
FF against 100), the other port registers (at most 25.7 ps from the mean)
and the reference register, which the flow's session at FF picks as
sign-off does. The drop in every instance moves with the top's own
current, which changed by about 1% of the top's total.

.. list-table::
   :header-rows: 1
   :widths: 5 8 33 34 20

   * - Case
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - K1
     - high
     - The hold round put delay cells on 1,000 of the 1,024 row inputs:
       it resized 957 input buffers to ``HB1xp67`` and ``HB2xp67`` and
       added 628 cells, but the count of hold buffers took only the added
       ones. Before the round only 352 row inputs were under the 9 ps
       margin; the repair padded the others too.
     - Both hold repairs of the top keep nothing in hand at ends that meet
       the margin, and the goal check counts a port buffer that hold
       repair resized to a delay cell with the cells that it added. On
       the same clock tree the row inputs then carry 418 delay cells (97
       added, 321 resized), against 1,585. The margin stays 9 ps, since
       the release's hold goal is +7.3 ps over every path.
     - ``check-goals-1250``, whose bad input has a resized port buffer
       (``test-check-goals-bad``)
   * - K2
     - medium
     - The trim can only add delay, so a row group whose best tap is late
       stays late: ``row_0_0`` and ``row_0_1`` landed 23 to 24 ps after
       their target on estimates and lead the mean by only 9 to 11 ps at
       FF, and their 32 inputs took the most delay cells of any group.
     - A second search at twice the tap reach for late groups made the
       spread worse (24 ps early to 44 ps late, against 9 early to 24
       late) and was taken back. The groups stay as they are, and their
       lead is now bounded. Release 1.4 did not close it: with the lead
       target at 38 ps the least lead at FF is 9.7 ps (band 1), and the
       trim still only adds delay.
     - ``check-row-lead-1250`` (at least 3 ps at FF), with its bad input
   * - K3
     - medium
     - The last round repaired hold with both corners in view and added 78
       buffers for one end under the margin, on the stream-valid inputs
       that the round at FF had left out. ``syndrome_valid[1]`` into
       ``bist_drop`` fell to +28.0 ps in flat timing, the goal's floor.
     - The fix of K1 applies here as well: the last round added one cell
       for that end.
     - ``flat-timing-1250`` with its goal, and ``hold_slack_ns`` at FF
   * - K4
     - medium
     - The size trim chose ``BUFx2`` and ``BUFx3`` for the macro clock
       buffers, some behind a second buffer, so the macro clock pins see
       203.9 ps of slew at SS (release 1.2: 108.7). The macro's tables end
       at 227 ps. Sign-off's 60 ps bound at TT covers registers only.
     - ``BUFx4`` as the smallest group buffer was tried in the same trial
       as K2 and made the arrivals worse, so it was taken back. Closed in
       release 1.4: each pair's buffer is ``BUFx8`` to ``BUFx12f``, delay
       cells ahead of it set the lead, and the pins see 43 to 61 ps at SS,
       leading the mean by 26 to 47 ps.
     - ``check-row-lead-1250`` (macro clock slew at most 100 ps, lead at
       least 15 ps at SS and 10 ps at FF), and its bad input with a
       20 ps limit
   * - K5
     - low
     - The rows of a chain segment are ordered by distance to the tile,
       not by clock group, so a chain hops both ways between groups up to
       17 ps apart at FF. The trial had 81 hold cells on such hops.
     - None. Scan paths carry 49 hold cells in all after K1, and 72 in
       release 1.4, whose hold round gives ends other than the row inputs
       a 13 ps margin. Not closed.
     - ``check-goals-1250`` (scan paths), ``scan-shift-1250``
   * - K6
     - low
     - The hold round's false path on the stream-valid inputs still
       applied when the stage reported, so its summary read +11.3 ps
       where the database had +7.1 ps.
     - The false path is removed right after the repair.
     - The hold stage's summary
   * - K7
     - low
     - Listing the row registers as clocked apart frees them from the
       40 ps bound on port registers, and nothing bounded their lead.
     - A project check holds the lead to 5 to 45 ps at SS and 3 to 32 ps
       at FF, against the mean arrival of the top's registers.
     - ``check-row-lead-1250`` and ``test-check-row-lead-bad``
   * - K8
     - low
     - On the flow's extraction the event outputs have +54.1 ps of setup
       and sign-off gives +80.6 ps, and the scan outputs' hold differs in
       the same way. The last round judges its setup target on the flow's
       figures.
     - Closed in release 1.4 with the cause: sign-off takes the reference
       register's arrival on the data's side with no reconvergence credit,
       and the layout tool took it as a capture clock (early, with
       10.7 ps of credit), and at FF kept the slow corner's reference
       register. The flow's constraints now give each output budget from
       the clock edge less that register's arrival. The worst paths then
       agree within 0.7 ps in hold and 3 to 5 ps in setup on the event
       outputs (``event_data`` 5.1 ps), the rest from the flow's
       extraction, 7.3% higher in capacitance, which stays as it is
       (Spare cells of the 1.25 GHz grade, release 1.4, in the run
       records).
     - Sign-off ``slack`` (``output_setup``); the comparison in the
       spare-cell record


Spare cells of the 1.25 GHz grade
---------------------------------

The spare-cell plan of release 1.4 (Specification, Speed grade at
1.25 GHz, Spare cells) had the same review, on copies of the candidate
layouts of both levels (``tile-spares-2`` and ``spares-full-1`` in the
table of runs): a reviewer with no part in it read the requirements and
the plan and worked the tile's routing at 62% with clusters among the
per-check logic and the state buses, the spine's channels and the early
row groups beside the clusters, the spare flops on the tree against the
skew bounds, LVS and DRC of the tied inputs and open outputs, equivalence
and scan shift, the drop at the worst instance, and the distance from the
claim loop, the compactor, the register port and the overflow counts to
their nearest spares, with a metal-only trial of its own on the tile.
Eight faults came back (P1 to P8). Every check of the layouts passed.

The reviewer found no fault in routing (with and without the spares on the
same placement, the tile's global route demand rose 0.16% and its
wirelength 0.26%, no cluster stands in the busiest tenth of the tile, and
the top's three leftover overflow edges lie 20 to 28 um from any cluster),
the channels (9.90 um widest) and the row lead (15.1 to 36.0 ps at SS,
9.2 to 27.2 ps at FF), the skew (no spare flop outside the span of the
design's registers; the mean arrival moved by 0.02 ps at most; 15.8 ps in
the tile and 75.4 ps across the levels at SS, 84.6 ps with the macros),
LVS (no open net at either level), the tie nets (26 pins, 5.2 to 9.6 um
and 0.8 to 1.9 fF each, within every limit), equivalence (6,202 of 6,202
registers proved) and scan shift (9 of 9 and 66 of 66), the drop (0.258%
in the tile at peak, 1.271% at the worst instance), the share and mix, the
power of the spares (0.070 mW a tile and 0.079 mW at the top), the goals,
and later repair (no spare removed or resized, none moved by more than
0.43 um).

.. list-table::
   :header-rows: 1
   :widths: 5 8 33 34 20

   * - Case
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - P1
     - high
     - Five of the tile's 28 clusters (0, 1, 5, 12 and 19) were seeded on
       tail-store flops, so their ten spare flops hang on the gated clocks
       of slots 5, 4, 0 and 2, which pulse once a round. A fix that takes
       one as a plain register gets the wrong clock. The spare check
       passes them, since it traces the clock through the gate. Counting
       only clusters whose flops run freely, 108 of 6,208 registers lie
       beyond 20 um (worst 26.5 um, ``tail_store.slots[0].unclaimed[126]``).
     - Open in release 1.4, whose layouts were being rebuilt for release
       when the finding came back. The specification and the integration
       notes say which clusters' flops are gated, and the spare list gives
       each flop's clock net. The next layout seeds a cluster's flops from
       the net ahead of the clock gate, and the spare check is to fail a
       flop behind a gate and measure flop reach to free-running clusters.
     - None yet; the reviewer's measurement
   * - P2
     - medium
     - At the top the two clusters at the west end (11 and 19) were seeded
       on ``reg_clk`` registers and carry ``reg_clk`` flops, which leaves 27
       ``clk`` registers (``u_regs.wdata`` and ``address``, the request,
       reset and core-reset synchronizers) 40.1 to 63.6 um from the
       nearest ``clk`` spare flop. Spare gates there are at most 30.7 um
       away.
     - Open in release 1.4, as P1. The next layout picks sites for each
       clock domain, and the check measures flop reach by clock root.
     - None yet; the reviewer's measurement
   * - P3
     - medium
     - 20 of the top's clusters stand within 10 um of row registers, but
       their flops hang on the main tree and lag the row registers beside
       them by 24 to 69 ps at SS. Used on a row input, such a flop would
       fall below the row window's 5 ps floor and lose hold.
     - The specification states that a row-path fix moves the flop's clock
       pin onto its row group's buffer net, and that the fix's run repeats
       the row-lead check with the flop counted as a row register.
     - ``check-row-lead-1250`` on the fixed layout
   * - P4
     - medium
     - Reach costs setup. Two spare inverters ahead of
       ``claim_loop.free[108]`` (cluster 12, 12.7 um) took its setup from
       +75.0 to +24.8 ps at SS, under the tile's +35 ps goal, and the same
       pair at the compactor register farthest from a cluster cost 47.0 ps.
       A change to the loop's per-check term needs 128 gates, and the ten
       nearest clusters hold 100.
     - The specification gives the cost of a spare stage (about 25 ps at
       SS) and the cones that can take none. Denser clusters over the
       claim loop and the event count are left to the next layout.
     - The reviewer's metal trial on the tile
   * - P5
     - medium
     - The scan check keeps ``spare_*`` out of the chains by name. That is
       safe on the base layout (no design flop has the name, and every one
       is chained), but after a fix a used spare flop is a real register
       with ``SE`` tied low, and a scratch netlist with one in the
       compactor path still passed.
     - The scan check takes the fix's list of used spares, as the spare
       check does, and fails a used flop that is on no chain.
     - ``test-scan-shift-used-spare-bad``
   * - P6
     - low
     - The DRC deck runs on a sample of windows: 36 of 70 in the tile,
       where 10 clusters were never touched, and 195 of 975 at the top,
       where 4 were not. The router and the routing check cover the whole
       die with no violation.
     - Open. Further runs with other seeds, or over a fix's windows, are
       not part of the release.
     - Sign-off ``drc`` (sampled); ``routing``
   * - P7
     - low
     - Reach counts registers and the nearest cluster only. 223 tile logic
       cells lie beyond 20 um and 145 at the top beyond 40 um (worst
       61.7 um), and a fix larger than one cluster reaches the second one
       at up to 25.5 um in the tile and 65.8 um at the top.
     - The specification states that the reach holds for one cluster's mix
       and gives the second-cluster figures.
     - The specification
   * - P8
     - low
     - The top's whole run failed ``record`` alone, since its cell area
       (2,989.1 um2, 48 um2 of it spares) differs from release 1.3's.
     - The release run records the new figures (``--record``).
     - ``make signoff`` of the release


Metal revision 1 of the 1.25 GHz grade top
------------------------------------------

The plan of release 1.5 (ECO plans, Metal revision 1 of the 1.25 GHz grade
top) had the same review before the release's layout was made, on the plan,
the patches and a candidate of the fixed top that took cluster 9. A reviewer
with no part in it worked the clear where it meets a counted word, a core
reset, a port reset and a held write, the ``REVISION`` decode against
``0x005`` to ``0x007``, the counts and the band registers, the read data of
a write, the touched paths at SS, the reach from each touched gate, scan and
equivalence with used spares, the DRC windows over the touched nets and the
hand-off views. Four faults came back (F1 to F4).

The reviewer found no fault in the function (every row of the interface's
table holds in the RTL, the decode nets of release 1.4's netlist decode
``0x005`` alone, ``_24401_`` reaches the 128 counts and nothing else, and a
write reads 0 through ``_16035_``), in equivalence (2,772 of 2,772
registers and 1,081 outputs), in ``frozen`` (no cell changed), in the
top's slack (+54.1 ps setup and +8.4 ps hold on the candidate), in the
plan's distances, in scan (no flop used, chains unchanged) or in the views
(the LEF is the same file, the other top views change).

.. list-table::
   :header-rows: 1
   :widths: 5 8 33 34 20

   * - Case
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - F1
     - medium
     - ``make signoff`` from an empty build folder runs ``signoff-m1``
       before any step that synthesizes the patched RTL, so ``equiv``,
       ``size`` and ``gatesim`` find no ``files.synth`` and fail, and the
       own checks and hand-off that read the run follow.
     - ``signoff-m1`` depends on the synthesis of the patched RTL.
     - The release run from an empty build folder (Release 1.5 in the run
       records)
   * - F2
     - medium
     - The candidate took three gates of cluster 9, so that cluster no
       longer held the whole mix, yet the spare check still counted 28
       complete clusters and a worst reach of 34.6 um. Measured to the
       clusters left complete, 15 count registers of bands 0 and 3 lay
       40.1 to 43.4 um away, over the top's 40 um.
     - The spare check no longer counts a cluster that a fix drew on, and
       counts used spares as own cells. The fix takes cluster 27 instead,
       whose loss leaves every register within 38.7 um, and its gate on
       the read data moves to the count and top branch to pay for the
       longer detour (F4).
     - ``check-spares-m1``; the drawn-on case of ``test-check-spares-bad``
   * - F3
     - low
     - The kit's DRC deck reads a sample of the die's 10 um windows. On
       the candidate the 16 rerouted nets crossed 33 windows, and 12 of
       them were read. The new ``wdata[0]`` route crossed 16, of which 2.
       The router's check and ``routing`` cover the whole die.
     - Row P6 stays open for the fix. The run record lists which windows
       over the touched nets the release's DRC read.
     - Sign-off ``drc`` (sampled), ``routing``; the window list in the
       metal fix's record
   * - F4
     - low
     - The plan's timing section gave about 25 ps a spare stage, paths
       that start only at the address and data registers, and hold that
       can only gain. Measured at SS the clear lost 54.3 ps and the read
       data 35.7 ps, the read data's gate also carried the tiles'
       ``config_rdata[0]`` (its budget margin fell from +38.7 to
       +24.6 ps), and one hold path lost 29.1 ps.
     - The plan gives the measured figures of the release's layout (about
       86 ps a path with cluster 27's 30 um detour), names the branch that
       the revision's gate sits on, which leaves the tiles' read path as it
       was, and gives hold both ways.
     - ``touched_before.rpt`` and ``touched_after.rpt`` of the metal stage;
       ``check-budgets-m1``


Revision B of the 1.25 GHz grade
--------------------------------

The plan of revision B (Specification, Revision B of the 1.25 GHz grade)
had the same review, on the plan, the patched sources, the flows and the
first layouts of both new levels. A reviewer with no part in it worked the
``REVISION`` word of each release and a read of it after each reset, the
spare flops' clocks against gates, test enables, the scan-enable tree and
their leaves' skew, the ``reg_clk`` spares beside the port's
synchronizers, reach by clock root, the metal trial's measure and paths,
the scan order where a chain meets a tile, a band or the register block,
the spares' share and the anchored clusters, and ``frozen`` against
release 1.4's DEFs with the tile views that the top reads. Ten faults came
back (G1 to G10).

The reviewer found no fault in the word and the resets (the word is
``0x00000100`` with a decode of ``0x005`` alone, the read path and the
register block leave reset on the same edge, so a read in the first cycle
after either reset returns the word), in the spare flops' clocks (all 56
of the tile and 74 of the top on main-tree leaves of their own domain,
none behind a gate, on a test enable, ``scan_en``, a row tap or the macro
branch, and none at a latency extreme), in reach (15.6, 30.8 and 26.4 um
recomputed on the reviewed layout), in the share (1.61% and 1.93%), in
``frozen`` (die and all 2,296 and 879 pins as in release 1.4) or in the
views (revision B's top reads revision B's tile everywhere).

.. list-table::
   :header-rows: 1
   :widths: 5 8 33 34 20

   * - Case
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - G1
     - medium
     - With the row groups alone the top kept 30 hold cells on scan paths,
       all between main-tree flops, against the goal of 20. The goal's
       count also left out three delay cells on the way into band 0's
       tile chains, which it filed as tile inputs.
     - The clock stage stitches each chain's main-tree flops again once
       the tree stands, leaf by leaf from the latest-clocked. The goal
       counts a cell into a tile's scan input or onto a scan output as a
       scan path. The built top has 7 (3 into tiles' scan inputs).
     - ``check-goals-b``; the tile scan-input case of
       ``test-check-goals-bad``
   * - G2
     - medium
     - The trial's measure was not stated. The layout tool and sign-off
       differ by 5.6 to 14 ps on the same stage of metal revision 1, and a
       run of ``frozen`` and ``slack`` shows only the worst path, not the
       cost on each. Hold was not measured. A path near the top's +40 ps
       goal could lose it to a 45 ps stage.
     - The specification names the measure: setup at SS and hold at FF
       through each path before and after in the layout tool's reports of
       the metal stage, at each path's worst endpoint, with sign-off's
       timing of the whole trial beside them. The trial's paths start
       with +106 to +163 ps, so none comes near the goal after its stage.
     - ``touched_before.rpt`` and ``touched_after.rpt`` of
       ``make metal-trial-b``; ``make signoff-metal-trial-b``
   * - G3
     - medium
     - The 32 read data registers span the register block (77 to 170 um
       east to west), so the cluster at their centre is up to 100 um from
       some bits, and the plan's "beside the counts" did not hold.
     - The specification drops the claim and gives the distances on the
       built top: every read-data bit within 19.5 um of a complete
       cluster's OA21x2 (median 12.3 um). The sites were not split
       further, since the top's spares stand at 1.93% of its cells
       against the ceiling of 2%.
     - ``check-spares-b`` (reach); the distances in the revision's record
   * - G4
     - medium
     - The 10 um merge leaves four clusters for the eight counts. A fix
       that needs one OA21 for each band's count finds only four close by.
     - The specification states the shared clusters and the distances: the
       other four gates lie 12 to 25 um from their counts' centres, in
       the second cluster. One site a band would take the spares to
       2.08%, over the ceiling.
     - The specification; ``check-spares-b``
   * - G5
     - medium
     - ``REVISION`` is a constant that synthesis folds into the read
       data's logic, so a metal fix cannot raise bits 7:0 without a spare
       stage on each changed read-data bit and a decode of ``0x005``.
     - The specification states the cost, which the trial's read-data
       stage measures (37.0 ps at SS in ``trial-b-4``). Kept tie cells a
       bit would make the change one moved pin, but need a cell model in
       the bench and a keep rule in synthesis, and were not made.
     - ``make metal-trial-b`` (read data)
   * - G6
     - low
     - The trial's copy of the routed top was made once, so a later
       rebuild of the top left the trial on an older layout.
     - The copy depends on the routed top and its tile views, and is made
       again when they change.
     - ``make -n metal-trial-b`` after a rebuild
   * - G7
     - low
     - A ``reg_clk`` spare flop made into a synchronizer for a new status
       bit would be timed as a synchronous ``clk`` to ``reg_clk`` path,
       since the crossing constraints name each crossing's registers.
     - The specification states that such a fix extends the crossing
       constraints and the configuration's crossing table.
     - The fix's own sign-off (``crossings``)
   * - G8
     - low
     - The mask-set table put releases 1.0 and 1.1 of the 1.06 GHz grade
       under revision A, and a metal fix of that grade would read
       ``0x00000001`` like release 1.5.
     - The word names the 1.25 GHz grade's mask sets only, and the
       interface document says so.
     - Bench check of the word in every run of revision B
   * - G9
     - low
     - ``make signoff-top-b`` from an empty build folder did not build
       release 1.4's top, whose final DEF the frozen table reads.
     - Each sign-off target of revision B and the trial depend on release
       1.4's DEF of their level.
     - ``make -n signoff-top-b`` from an empty build folder
   * - G10
     - low
     - The plan gave 56 spare flops a level (the top has 74), two bits
       where groups by bit and by place differ (16 bits over five bands)
       and the first layout's scan split as 33, 14 and 2 (33, 15 and 1).
     - Corrected in the specification.
     - The specification
