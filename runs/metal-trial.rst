Metal-only fix: trial on the routed grade top
=============================================

Both levels of the 1.25 GHz grade now carry spare clusters in their base
layers (``spare_<k>_*``, 13 cells each, inputs on the cluster's tie net
``spare_<k>_tie_lo``, outputs open). A later fix of a few gates is made by
the metal stage, ``flow/predecoder_1250/metal.tcl`` (the tile runs the same
steps through ``flow/predecoder_tile_1250/metal.tcl``). It reads a routed
database, reconnects the spares that a patch file names, routes the nets
that the patch touched and nothing else, and stops if any cell was added,
removed, moved or resized. We tried it once on a scratch copy of the routed
top. The trial is not released.

The stage is run by ``make metal-top-1250 METAL_PATCH=FILE`` or
``make metal-tile-1250 METAL_PATCH=FILE``. ``make metal-trial-1250`` repeats
this trial and ``make signoff-metal-trial`` judges it.

The patch file
--------------

One change a line, names as in the DEF, ``#`` to the end of a line is a
comment:

=========================== ===================================================
Line                        Change
=========================== ===================================================
``connect SPARE/PIN NET``   a spare's input leaves its tie net for a net of the
                            design
``move CELL/PIN SPARE/PIN`` a load pin leaves its net for the net of a spare's
                            output, which gets a net of its own (named
                            ``SPARE_PIN``) if it has none
``tie SPARE/PIN``           an input goes back to its cluster's tie net, or an
                            output is left open
=========================== ===================================================

A line that cannot be read, an unknown cell, pin or net, a pin of the wrong
direction, or a cell in place of a spare where the line needs one stops the
stage before any routing. So does a touched net that is left without exactly one driver. We
tried each of these cases on the tile, and a cell moved by hand after
routing, which the base-layer check caught before anything was written.

The change
----------

Two spare inverters of cluster 11 now sit in series ahead of the port
buffer of ``reg_rdata[13]`` (``flow/predecoder_1250/metal_trial.patch``)::

    connect spare_11_inv_0/A net2200
    move spare_11_inv_1/A spare_11_inv_0/Y
    move output2200/A spare_11_inv_1/Y

``net2200`` runs from the inverter after ``u_reg_port.reg_rdata[13]`` to the
port buffer ``output2200``. We chose it because the register port runs on
``reg_clk`` at 10 ns with a 4.5 ns output budget, so the path had 5,268 ps
of setup slack at SS, and because it is the port output nearest to a spare
cluster (16.5 um). Two inversions leave the function as it was.

The start was the routed top of the spares work on d25386c (with the spare
changes not yet committed), copied with the tile views that it was routed
with into ``build/metal/top`` and ``build/metal/tile_views``. The top in
``build/predecoder_1250/final`` has been rebuilt since, so the copy, not
that folder, is the trial's start.

What the stage did
------------------

The stage and the GDS merge took about half a minute on 8 threads, 2.6 s
of it in detailed routing::

    Metal fix: setup 29.1 ps, hold 9.1 ps on the start
    Metal fix: 3 changes from flow/predecoder_1250/metal_trial.patch, on 4 nets
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.
    Metal fix: 99991 cells, every one as in build/metal/top/predecoder.odb
    Metal fix: 4 nets of the patch routed, 0 neighbours moved by the router
    Metal fix: setup 29.1 ps, hold 9.1 ps after the fix, extracted

====================== =====================================================
Net rerouted           Why
====================== =====================================================
``net2200``            lost ``output2200/A``, gained ``spare_11_inv_0/A``
``spare_11_tie_lo``    lost the inputs of both inverters
``spare_11_inv_0_Y``   new, to ``spare_11_inv_1/A``
``spare_11_inv_1_Y``   new, to ``output2200/A``
====================== =====================================================

The stage compares the shapes of every net before and after routing and
lists any other net that the router moved in ``rerouted.txt``. It moved
none here. A development run on the tile (two inverters of cluster 19 ahead
of the ``config_rdata[4]`` port buffer) gave the same picture: 4 nets, no
neighbour, one M2 spacing violation in the first pass that the router
cleared in its third.

Sign-off
--------

The trial's configuration is ``signoff/predecoder_1250_metal.toml``, run as
``signoff run signoff/predecoder_1250_metal.toml -j 4 --only frozen,slack
--out build/metal/signoff``. Its ``[frozen]`` table compares the trial's DEF
with the copied start's DEF under ``keep = ["base_layers"]``.

The first run failed, with ``except = ["spare_*"]`` in the table::

    FAIL  frozen       1 of 2 items passed, 85 s
            fail listed: 1 frozen.except names that match no change: spare_*

``base_layers`` compares masters, places and orientations, and a
reconnected spare keeps all three, so the entry excepted nothing and the
check fails an entry that matches no change. We took it out. The second run
(``build/metal/signoff``)::

    PASS  frozen       1 of 1 items passed, 70 s
    PASS  slack        36 of 36 items passed, 138 s
    SIGNOFF PARTIAL predecoder_1250_metal (not signed off): 2 passed; ...

============== =====
Figure         Value
============== =====
cells_added    0
cells_removed  0
cells_resized  0
cells_moved    0
nets_rerouted  4
============== =====

Before and after
----------------

The routed top was timed by the same configuration with ``-D
trial=build/metal/top --only slack`` (``build/metal/signoff_start``). The
last two rows are the changed path, from the stage's own extraction.

=============================================== ============ ============
Slack                                           Routed top   Trial
=============================================== ============ ============
setup, func, SS (``syndrome_valid[2]``)         +33.636 ps   +33.633 ps
output setup, func, SS (``event_data[37]``)     +59.2 ps     +59.2 ps
hold, func, FF (``syndrome_data[439]``)         +6.9 ps      +6.9 ps
hold, func, SS (``reg_wdata[11]``)              +26.2 ps     +26.2 ps
output setup, shift, SS (``reg_ack``)           +5,213.1 ps  +5,213.0 ps
``reg_rdata[13]`` setup, SS                     +5,268.0 ps  +5,213.0 ps
``reg_rdata[13]`` hold, SS and FF               +65.9 ps     +86.3 ps
=============================================== ============ ============

Every other item of the slack check moved by less than 0.05 ps. The
changed path lost 55 ps at SS: 40.1 ps in the two inverters, and 16.4 ps in
the inverter ahead of them (``_27076_``), which now drives about 15 um of
wire up to the cluster.

The same trial on the release candidate
----------------------------------------

The trial above ran on an early layout of the release work (``spares-3``
in the spare-cell record). We ran it once more, unchanged, on the routed
top of the release candidate (``spares-7``, commit b30e6dc), with the same
patch and configuration (``make signoff-metal-trial`` after the first
trial's folder was moved aside). The stage gave the same picture, and both
checks passed::

    Metal fix: setup 53.8 ps, hold 10.6 ps on the start
    Metal fix: 100068 cells, every one as in build/metal/top/predecoder.odb
    Metal fix: 4 nets of the patch routed, 0 neighbours moved by the router
    Metal fix: setup 53.8 ps, hold 10.6 ps after the fix, extracted

=================== ==============
Figure              Value
=================== ==============
frozen              PASS, 0 changes to the base layers
cells added,        0, 0, 0, 0
removed, resized,
moved
nets_rerouted       4
setup at SS         +54.1 ps (routed top: +54.1 ps)
hold at FF          +8.4 ps (routed top: +8.4 ps)
=================== ==============

What failed or went unchecked
-----------------------------

The first sign-off run failed on the unmatched ``except`` entry, as above.
The second ran only ``frozen`` and ``slack``. Equivalence, the gate-level
runs, routing, antennas, DRC and LVS of the trial's GDS, the electrical
limits on the new nets, clocks, power and drop were not run, so the
unchanged function rests on the two inversions alone and the layout on the
router's and ``check_antennas``'s own counts. The hold slack at FF of the
first trial's layouts (+6.9 ps) lay under the release goal of +7.3 ps,
which belonged to that early base layout, not to the fix; on the release
candidate it is +8.4 ps. The spare flops carry no dont_touch (the
tree builder needs them free), while the other spares and the tie nets do,
and the stage lifts it only for the edit. Larger fixes may still make the
router move neighbours or clock wires, which the stage then lists but does
not prevent.
