Spare cells of the 1.25 GHz grade, release 1.4
==============================================

Release 1.4 lays out both grade levels anew from the sources, limits and
``[frozen]`` tables of release 1.3, with 28 spare clusters in each level
(Specification, Speed grade at 1.25 GHz, Spare cells). The tile needed one
layout. The top took seven, because the spares, the strong macro clock
buffers and the corrected output budgets moved its tree and its repairs,
and each trial showed a different short end. The candidate is the layout
of ``spares-7`` (commit f844a98, merged as b30e6dc).

The tile
--------

``insert_spares`` put 28 clusters (364 cells) into the placed tile of the
1.06 GHz outline. Utilization as placed went from 66.9% to 67.7%, and the
tile routed with no overflow and no router violation. Its first whole run
(``tile-spares-1``) passed every check but ``faults``: the floorplan
check, which a planted fault runs, counted the 56 spare flops as scan
flops on no chain::

    FAIL scan_chains: 8 chains of 775 776 flops, 56 flops in none

The floorplan and scan-shift checks now take the spares apart by name, and
a spare flop found on a chain fails. The tile's layout did not change.

========================== ============= =============
Tile                       Release 1.3   Release 1.4
========================== ============= =============
setup at SS                +40.5 ps      +55.7 ps
hold at FF                 +9.0 ps       +7.7 ps
cells as placed            22,134        22,440
utilization as placed      66.9%         67.7%
power at ``workload``      13.47 mW      13.46 mW
drop                       0.25%         0.25%
========================== ============= =============

The top's trials
----------------

Each trial was timed by the sign-off command's ``slack`` and ``clocks``
alone (``--only slack,clocks``), on sign-off's extraction.

=========== =========== ========== ==================================================================
Run         Setup SS    Hold FF    What it showed
=========== =========== ========== ==================================================================
spares-1    +33.6 ps    +6.9 ps    a hold buffer of 41.6 ps at the stream-valid input of band 2,
                                   put in by the global-route setup repair, on the top's worst path
spares-2    +56.2 ps    +8.4 ps    row group of band 5 leading the mean by 47.5 ps at SS (check: 45)
spares-3    +52.7 ps    +2.2 ps    ``syndrome_valid[1]`` hold at FF left to a last round that did not
                                   run; port register ``event_data[3]`` of band 6 40.2 ps late (40)
spares-4    not timed   not timed  the last round's hold repair put a buffer at the stream-valid port,
                                   ahead of every load, and took the flow's setup to +14.8 ps
spares-5    +50.5 ps    +9.1 ps    932 hold cells on the row inputs (goal: 900)
spares-6    +54.3 ps    +7.0 ps    879 row-input hold cells; ``scan_in[1]`` into tile 0 at +7.0 ps,
                                   3 ps under the flow's own figure
spares-7    +54.1 ps    +8.4 ps    candidate: every goal met
=========== =========== ========== ==================================================================

The causes and fixes, in the order found:

* The global-route step is meant to repair setup only, but its setup
  repair also mends the hold that its own moves break, on estimates that
  put the tree about 30 ps late at FF. It now runs with a hold margin of
  -30 ps, so only a real miss is mended there.
* A row group of band 5 hung on a leaf net led by 47.5 ps at SS on the
  extraction, though it met its target on estimates. The lead target went
  from 42 to 38 ps, which keeps every group inside 5 to 45 ps (16.0 to
  36.1 ps at SS on the candidate).
* With the rows later, the mean moved and the tree's late end reached
  40.2 ps past it on a port register. The tree is now built to 24 ps in
  place of 30.
* The stream-valid inputs are left out of the hold round at FF, because
  their setup into the row counter is the top's least. The last round now
  runs whenever hold is under the margin, and it gives each register input
  that misses the margin a delay cell of its own, so the counter's inputs
  keep their setup.
* A hold margin of 11 ps took the row inputs to 932 hold cells, and 10 ps
  left the scan path into a tile's ``scan_in`` at +7.0 ps on sign-off, 3 ps
  under the flow. The row inputs keep 10 ps, which sign-off reads within a
  picosecond, and every other end gets 13 ps.

Macro clock slew and the output budgets
---------------------------------------

The macro pairs' clock buffers came out BUFx2 and BUFx3, because the trim
picked the size that hit the lead, and two 25 fF clock pins then saw
205.7 ps of slew at SS. The pair's buffer is now BUFx8, BUFx10 or BUFx12f,
and the delay cells in front of it set the lead. On the candidate the 16
pins see 43 to 61 ps at SS, and they lead the mean by 25.8 to 47.2 ps at SS
and 11.9 to 30.6 ps at FF (row-lead check on sign-off's extraction).

The flow read the event outputs about 26 ps worse than sign-off (review
K8). Both tools' reports of ``event_data[895]`` showed the cause: sign-off
takes the reference register's arrival on the data's side (late for setup,
early for hold) with no reconvergence credit, and the layout tool took it
as a capture clock (early, plus 10.7 ps of credit). At FF its session with
both corners also kept the slow corner's reference register. The flow's
constraints now give each output budget from the clock edge less that
register's arrival, once the tree stands. Load, driver, derates and the
output delay's clock were the same in both.

========================= ========== ============ ============
Worst path                Sign-off   Flow before  Flow after
========================= ========== ============ ============
``event_*`` setup, SS     +80.6 ps   +54.1 ps     +75.5 ps
``reg_*`` setup, SS       +5213.9    +5201.8      +5206.9
``event_*`` hold, FF      +66.6 ps   +50.8 ps     +67.2 ps
``scan_out`` hold, FF     +44.7 ps   +25.3 ps     +44.0 ps
========================= ========== ============ ============

What is left (3 to 5 ps on the event outputs, 7 ps on ``reg_ack``) comes
from extraction: the flow's extractor gives 7.3% more capacitance over the
34,126 nets of the release 1.3 top (28% on clock leaves), and with
sign-off's parasitics read into the flow's session every port agrees
within 0.4 ps. The flow is the pessimistic side. The comparison was made
on the release 1.3 top, and the tile's constraints, which count the same
way, were not compared.

Not checked here
----------------

The trials were judged on timing alone. The whole runs of the candidate
and of the release are in the release record.
