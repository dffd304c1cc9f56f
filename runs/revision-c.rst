Revision C of both tops
=======================

Revision C mends two faults of the top's RTL that every earlier release of
both grades carries, in ``predecoder_reg_port`` and ``predecoder_band``.
Neither is in a file that an ECO or a metal fix patched, and both need new
logic in the band controllers, so both released tops are laid out anew
from the mended sources: ``predecoder_c`` (1.06 GHz, in the place of the
1.0 and 1.1 top, with the 1.06 GHz tile) and ``predecoder_1250_c`` (1.25
GHz, in the place of revision B's top, with revision B's tile). The tiles
are not changed. The patches are in ``eco/revision_c/`` and apply to
release 1.1's and revision B's patched sources.

Faults
------

A register reset in the last ``reg_clk`` cycles of a read let
``reg_ack`` rise with ``reg_rdata`` = 0. The core-side copy of the port
reset came from the ``reg_rst_n`` pin through two ``clk`` flops, so it
cleared ``acknowledge`` and ``read_data`` up to three ``reg_clk`` cycles
before the port's ``reg_clk`` registers took their reset values, while those still
loaded ``reg_rdata`` on the edge that raises ``reg_ack``. A four-phase host
takes the 0 and lowers ``reg_req``, so the read is never performed again.
The mend keeps the copy as the hold-off of new accesses and clears the
acknowledge and read data only when the synchronized request falls, which
a register reset causes only once the ``reg_clk`` registers are in reset.
The other mend that was weighed, taking the copy from the ``reg_clk``
side's reset, would let an access start in the core for two ``clk`` cycles
after the ``reg_clk`` side entered reset.

A ``GAP`` write that lowered ``G`` under a band's idle count missed the gap
when a row came on the first edge that used the new value. The gap was
decided only on an idle edge, and a row was taken only by an aligned band,
so a band that was not aligned dropped the round, and an aligned band in a
gap inside a round took the row as the next row of that round. The band
now decides the gap on a row edge too: a row after at least ``G`` counted
idle edges is row 0, after a cut of the round in progress. With ``G``
unchanged this never acts, because the ``G``-th idle edge has already
decided.

Tests
-----

Two new runs of the top bench, written from the Interface:

``reset_read``
  60 reads of ``GAP`` and of a band mask, each held through a register
  reset whose pin falls 0.2 to 3.7 ns before ``reg_clk`` edges r to r+4,
  at both phases of edge r, with random traffic. ``reg_rdata`` must be the
  register's value whenever ``reg_ack`` is 1, and the read must be
  acknowledged with it after the reset.
``gap_lower``
  ``G`` lowered from 255 to 12 after core reset and to 7 after BIST, under
  the count of bands that are not aligned and of aligned bands paused
  inside a round, with the next row on the second edge after the perform
  edge; controls one idle edge short, one edge early, and a band already
  expecting row 0.

Both runs fail on each top's sources without the RTL mend and pass with it
(simulator, 0.943 and 0.800 ns)::

    1.25 GHz, without the mend, reset_read:
      edge 3275: reg_rdata is 00000000, not 0000003d, while reg_ack is 1 in the
      read of 003 held through a port reset falling 3700 ps before edge r+2
    1.25 GHz, without the mend, gap_lower:
      band 0 edge 844: no write of row 0 taken at edge 839
      band 4 edge 844: unexpected write to word 37 of macro B ... expected row 0 taken at edge 839
    with the mend, both grades: held reads: 36 acknowledged before the reset
      ended, 24 only after it; BENCH PASS (reset_read and gap_lower)

The sign-off command allows twelve bench runs. With the two new runs the
1.06 GHz bench had fourteen, and its tests could not follow each other in
one run: ``start()`` set the core reset level by hand, so the models kept
the state of the test before. ``eco/revision_c/bench_106.patch`` takes both
resets through the models when a test is not the first of its run, as
revision B's bench does, and both benches now run ``random``, ``commit``,
``bist_pass`` and ``bist_fault`` as one run. Every run that a planted
fault names stands as before. The planted faults ``ack_cleared_by_port_reset``
and ``gap_on_idle_edges_only`` put each fault back, and C2 and R2 are
written anew for the new band logic.

Layout
------

Both tops are new runs of their predecessors' stage scripts, with the same
settings, constraints and tiles. The first layout of the grade's revision
C failed its row-lead check::

    FAIL row lead SS: g_band[6].u_band.row_syndrome[105]$_DFF_P_ leads by 46.6 ps,
         above the maximum of 45 ps (23 of 1024 outside 5 to 45 ps)
    FAIL row lead FF: g_band[6].u_band.row_syndrome[105]$_DFF_P_ leads by 32.3 ps,
         above the maximum of 32 ps (4 of 1024 outside 3 to 32 ps)

The groups over 40 ps were in bands 1, 2 and 6, 8.6 ps ahead of the 38 ps
that the clock stage aims at on placement estimates, while the least lead
at FF was 5.8 ps against the 3 ps needed. There was room for a shift of
about 2 to 4 ps at SS, so revision C's row taps aim at 35 ps. The second
layout passed at both corners.

=================================== =============== ===============
Grade top, figure                   first layout    second layout
=================================== =============== ===============
row lead at SS (5 to 45 allowed)    16.1 to 46.6 ps 15.8 to 41.8 ps
row lead at FF (3 to 32 allowed)    5.8 to 32.3 ps  6.4 to 27.7 ps
flow's setup / hold at the end      +48.9 / +10.1   +45.4 / +10.5 ps
top's own cells as placed           24,921          25,287
hold buffers on the row inputs      742             791
=================================== =============== ===============

Sign-off of both tops is in the record of release 1.7. Against the tops
they replace, at sign-off:

=============================== ================== ==================
Figure                          1.06 GHz, 1.1 / C  grade, B / C
=============================== ================== ==================
setup at SS                     +70.1 / +73.5 ps   +50.7 / +52.8 ps
hold at FF                      +7.4 / +6.6 ps     +10.0 / +8.3 ps
power at the workload           223.1 / 223.0 mW   263.3 / 263.7 mW
synthesis cells                 16,152 / 16,427    19,477 / 19,636
planted faults caught           5 of 5 / 14 of 14  15 of 15 / 17 of 17
=============================== ================== ==================

The grade's top, laid out again
-------------------------------

Two faults of the grade's revision C came out after release 1.7's runs,
and both needed the grade's top laid out again, so it was laid out once
for both. The 1.06 GHz top meets its figures with the same band logic and
has no ``REVISION``, so its sources and layout are unchanged.

- Flat timing across both levels gave +19.3 ps of setup at SS
  (``syndrome_valid[2]`` to ``g_band[2].u_band.armed``), under the grade's
  goal of +28.0 ps. The band decided the gap on a row edge from
  ``idle_count > gap_limit || (!syndrome_valid && idle_count ==
  gap_limit)``, which fed ``take`` and ``row_number`` and through them
  the armed bit, the row count and the row index in the cycle of the input:
  four cells and a hold cell from the input buffer to the armed bit.
- ``REVISION`` read ``0x00000100``, revision B's word, on revision C's new
  base layers, so software could not tell the two apart.

Mend (``eco/revision_c/rtl_1250.patch`` and ``model_1250.patch``, the
grade's own, after the patches that both tops share). The register block
gives the bands the limit that the next edge registers, and each band
registers ``idle_count > limit`` and ``idle_count == limit`` on that edge
from the count and the limit that it registers, so between edges the two
bits equal the comparisons of release 1.7. The band then finds the gap for
a row edge and for an idle edge from registers alone, and
``syndrome_valid`` picks one; the first-row and last-row tests and the
count after a taken row follow from them. ``BASE_REVISION`` is 2 in the
RTL and in the model.

Tests. The bench's ``REVISION`` reads, after power-up, after a core reset
alone and after a register reset alone, take the word from the model.
With the model's word of revision C and the RTL without its patch, 40
reads of ``+test=count_clear,revision`` fail::

    [120000] edge 127: read of 005: expected 00000200, got 00000100 (mask ffffffff)

and with the patch the run passes. The gap tests are unchanged and pass
on the new sources (``gap_lower``, ``cut_round``, ``reset_traffic``,
``bist_gap`` and the random run in the simulator, and every bench run of
the sign-off command). The check that fails before the mend for the
first fault is the grade's flat timing check. Planted faults: the
lowered-``GAP`` fault and C5 are written for the new band and register
block, the word of metal revision 1 is planted over base revision 2, and
two more put back revision B's word (caught by ``count_clear,revision``)
and make the registered comparisons take the count before the edge
(caught by ``gap_lower``); each fails its test in the simulator::

    gap_on_idle_edges_only_1250: band 0 edge 782: no write of row 0 taken at edge 777
    c5_gap_reset_zero_1250:      band 0 edge 3130: unexpected word row 0 first=1 n=8
    gap_compare_count_before_edge: band 1 edge 782: no write of row 0 taken at edge 777

Layouts. Each was judged on the flow's report, a partial sign-off run
(``--only slack,electrical,parasitics``, whose layout and extraction flat
timing reads) and the flat timing session at func SS:

============================== ========= ========= ========= ========= =========
Grade top, figure              1.7       1         2         3         4
============================== ========= ========= ========= ========= =========
sign-off setup / hold, ps      +52.8 /   +51.2 /   +51.4 /   +48.3 /   +51.4 /
                               +8.3      +10.5     +10.2     +9.4      +10.1
flat setup at SS, ps           +19.3     +14.9     +35.6     (stopped) +35.3
row lead at SS, ps             15.8-41.8 (not run) 15.4-45.2 14.6-48.2 15.5-40.9
row lead at FF, ps             6.4-27.7  (not run) 11.2-27.6 7.0-29.0  11.2-27.6
============================== ========= ========= ========= ========= =========

1. The comparisons registered alone. Synthesis merged the valid bit into
   the registered equality's logic (six cells from the input buffer to
   ``idle_at_limit``), and flat setup fell to +14.9 ps.
2. The valid bit taken last, and the layout's constraints taking
   ``syndrome_valid`` 30 ps later than sign-off does
   (``constraints/predecoder_1250_c/flow.sdc``): flat timing counts the
   stream budgets from the mean clock arrival of all registers, the
   tiles' among them, 314.6 ps at SS against the top's own 284.4 ps.
   Synthesis alone still built eight cells from the valid bit to the row
   count (-47.4 ps on its own wire estimates, whose worst path elsewhere
   was at -118.2 ps); under the
   layout's constraints the repair brought the worst path down to three
   cells and the hold cells ahead of ``bist_drop``, which is also the
   worst flat path. The row
   lead failed at SS: three registers of band 5 at 45.2 ps.
3. Row taps aimed at 32 ps instead of 35: the worst group then led by
   48.2 ps, and the least lead at FF fell to 7.0 ps. Group by group the
   routed leads came out 4 to 14 ps over the placement estimates, more
   than the step, so the run was stopped before its flat session ended.
4. Taps at 35 ps again, and a stage after routing (``lead.tcl``) that
   gives a row group whose lead at SS on the routed extraction is over
   41 ps a slower threshold flavour of its clock buffer, of the same
   footprint, so no wire moves. Four groups went from SLVT to LVT buffers
   (41.2 to 45.3 ps before, 35.4 to 39.4 ps after). Flat timing: setup
   +35.3 ps at SS, hold +10.2 ps at FF. Skew, threshold mix, channels and
   goals passed (hold cells 586 on the row inputs, 716 at the top, 15 on
   scan paths; 24,778 own cells).

Layout 4 is revision C of the grade in release 1.7; its sign-off is in
the record of release 1.7.

The grade's tile inputs held to their budgets
---------------------------------------------

The clean build of release 1.7 at b43af4f failed one own check,
``check-budgets-1250-c``: on the sign-off parasitics of layout 4, band 6's
``row_parity`` reached its tile 396.3 ps after the mean clock arrival at
the tile's registers, against revision B's tile budget of 360 ps, and
``state_in`` took 504.0 ps against 500 ps through the same register's net,
which also drives the band's read-data selects. The tile's pin hung behind
an INVx1 (145 ps of slew) and two BUFx4 of 43 loads each, 701.8 ps after
the clock edge at SS. The tile's timing view times each input only
against the tile's first register stage, and gave this path +213.6 ps, so
no repair of the flow had reason to touch it; layout 1 of release 1.7 had
left +2.8 ps on the same group by chance.

A stage after the hold round (``flow/predecoder_1250_c/budget.tcl``) now
measures each tile input at SS on the hold round's extraction as the
budget check does, and gives each pin within 10 ps of its budget a path
limit that puts its required time at the budget less 10 ps. Setup repair,
by sizing and buffering and with no change to the clock tree, then mends
those pins alone, and the touched nets are routed again. The final ECO
round starts from this stage. The stages up to the hold round are those of
layout 4, byte for byte (hold round DEF ``d3540789``).

On the working layout 67 pins got a limit (band 6's ``row_parity`` at
406.1 ps and ``state_in`` at 515.7 ps on the flow's extraction, and pins
of ``state_in``, ``row_index``, ``row_history`` and ``row_parity`` of
other bands within 10 ps), and the repair resized 18 cells (17 up, 1
down) and added none. The final ECO round did the same as on layout 4
(16 cells resized for setup, 3 hold cells). Layout 5, final DEF
``620e01cc``:

============================== ========= =========
Grade top, figure              4         5
============================== ========= =========
sign-off setup / hold, ps      +51.4 /   +51.4 /
                               +10.1     +10.1
power at workload, mW          263.31    263.32
flat setup at SS, ps           +35.3     +35.3
flat hold at FF, ps            +10.2     +10.2
``row_parity`` top part, ps    396.3     341.8
``state_in`` top part, ps      504.0     479.9
``row_index`` group, ps        236.1     226.0
============================== ========= =========

The budget figures of layout 5 are on the parasitics of a partial sign-off
run (``--only slack,electrical,parasitics,power,clocks,equiv,structure,
routing,ir``, all passed). Row lead (15.5 to 40.9 ps at SS, 11.2 to 27.6
ps at FF), skew, threshold mix, channels, goals and spares gave layout 4's
figures. Layout 5 is revision C of the grade in release 1.7, built again;
its sign-off is in the record of release 1.7.
