Drop at every tile instance, and flat timing
============================================

The routed tile and the routed top were taken through the two project checks that span both levels:
the static drop of every tile instance, composed from the two levels' maps,
and setup and hold of the top with every tile flat. Both checks passed.
They were ``make ir-compose`` and ``make flat-timing`` in
``flow/checks.mk``, and each was also seen to fail on its bad input. The
composition below took the top's share as one value over each tile. It
has since been replaced by ``make ir-instances``, which solves the top
with each tile's current entering at its own M6 straps (Drop at every
tile instance, resolved over each outline). The one-node figures below
stay as its comparison.

The figures below were first measured on the layouts of d5eadfc. The
``make signoff`` run of commit 53f9ecd rebuilt both levels from an empty
build folder (runs ``signoff-4`` and ``signoff-full-3`` in the table of
runs) and its own checks gave the same figures to the last digit, with
the whole sign-off runs measured in the window of back-to-back traffic.

Power runs
----------

Power and drop come from the sign-off command's power and IR checks, run
alone (``--only power,ir``) at each level for both loads of the
specification, ``workload`` and ``peak``. The configurations were those of
the project with three more settings: the power run, chosen by a variable,
and the window of the run that is measured.

Our first runs measured the whole of each bench run. The tile then drew
less at ``peak`` (8.68 mW) than at ``workload`` (10.57 mW), against the
design review's finding R7. The ``peak`` run lasts 5.6 us, most of it
spent writing the patch masks over the register port while no rows flow,
and the window in which every band has history is only 0.26 us of it.
Both runs print that window (``FIGURE window_start_ns`` and
``window_end_ns``). With ``from_ns`` and ``to_ns`` set to these figures
the order turned, as R7 expects.

The top takes each tile at the power of the tile's own run, and that run
is the workload. For the ``peak`` run of the top, each tile was therefore
given the tile's ``peak`` power with ``power.macro_mw``, and for the
``workload`` run the tile's windowed ``workload`` power.

============================== =========== =========== ============ ============
Run                            Tile, mW    Top, mW     Tile drop    Top drop
                                                       VDD / VSS    VDD / VSS
============================== =========== =========== ============ ============
workload, whole run            10.57       (not run)   0.18 / 0.20  (not run)
peak, whole run                8.68        187.3       0.18 / 0.20  0.87 / 0.86
workload, window               11.46       222.7       0.18 / 0.20  1.26 / 1.13
peak, window                   12.70       232.0       0.20 / 0.20  1.11 / 1.07
============================== =========== =========== ============ ============

Drops are in % of 0.70 V at the run's own power, against the levels'
shares of 0.4% and 2.0%. In the top's power each of the 16 ring-buffer
macros counts 7 mW: the 3 mW that its typical Liberty gives at the
workload's activity, and the 4 mW of ``power.macro_mw`` on top. The top's
figures are therefore about 48 mW above the specification's plan of 4 mW
a macro. The top's whole sign-off run of 06:15 had no tile power at all,
because the tile's whole run of 06:02 had not yet passed its power check.
That run read 125.4 mW and 0.83% on VDD, and its maps are of no use for
the composition.

Composition
-----------

``scripts/ir_compose.py`` takes, at each level, the maps of the run with
the larger power and scales them by 1.25. For every tile instance it adds
the top's drop at each point of the instance's outline to the tile's own
map, mirrored for the MX row and moved to the instance's place. The top's
solver joins all pins of a block in one node, so its voltage files hold
one point for each tile instance and rail, and the top's share is uniform
over each outline. The maps are in ``build/checks/ir/instance_B.png``, on
a scale from 0 to 3%.

::

    top: power predecoder_workload 222.68 mW, predecoder_peak 232.02 mW; maps of predecoder_peak scaled by 1.25
    tile: power predecoder_tile_workload 11.46 mW, predecoder_tile_peak 12.70 mW; maps of predecoder_tile_peak scaled by 1.25
    PASS g_band[2].u_tile VDD 1.523% at (260.17, 238.68) um: top 1.274%, tile 0.250%, limit 3%
    16 passed, 0 failed

======== =========== ============ ============ ============
Band     Row         VDD, %       VSS, %       Top share
                                               of VDD, %
======== =========== ============ ============ ============
0        upper, R0   1.51         1.22         1.26
1        upper, R0   1.49         1.33         1.25
2        upper, R0   **1.52**     1.39         1.27
3        upper, R0   1.48         1.33         1.23
4        lower, MX   1.49         1.24         1.24
5        lower, MX   1.47         1.34         1.22
6        lower, MX   1.49         1.41         1.24
7        lower, MX   1.44         1.34         1.19
======== =========== ============ ============ ============

The worst instance is band 2 on VDD, at 1.52% of the limit of 3%, at a
leaf clock buffer near the tile's north edge. The maps of the ``workload``
runs, scaled by 1.25 times the ratio of the two powers, gave 1.46% there,
so the current of the ``peak`` run does shift the drop towards the tiles.
The maps of the top's whole sign-off run of 07:09 (tiles at 10.57 mW,
210 mW read from the solver's log, as the run had not yet ended) and of
the tile's whole run, at the whole-run workload alone, give 1.30% there.

With ``tests/cases/ir_bad`` (two instances, the top's drop at one of them
at 14.5 mV) the script fails as it must::

    FAIL g_band[1].u_tile VDD 3.036% at (5.00, 4.00) um: top 2.589%, tile 0.446%, limit 3%
    3 passed, 1 failed

Flat timing
-----------

``scripts/flat_timing.tcl`` runs in OpenSTA. It links the top's final
netlist with the tile's, reads the top's parasitics and each tile
instance's under its path (``read_spef -path``), and reads the top's
constraints of the mode, with their 5% derates, in one session for each
mode and corner. Inputs are the netlists and parasitics of the whole
sign-off runs of both levels. The layout tool's own
timer, which would take half a minute, could not find an instance such as
``g_band[0].u_tile`` for ``read_spef -path``. OpenSTA took 6 minutes and
3.5 GB a session.

========== ============= ============ ======================= =======================
Session    Setup, ps     Hold, ps     Setup across tile       Hold across tile
                                      boundary, ps            boundary, ps
========== ============= ============ ======================= =======================
func SS    +56.7         +29.4        +84.0                   +60.9
func FF    +268.9        +8.8         +499.9                  +14.0
shift SS   +62.2         +29.4        +7351.2                 +61.6
shift FF   +203.0        +8.8         +7676.1                 +16.4
========== ============= ============ ======================= =======================

The worst setup path is the tile's own (``check[113].unit.time_like`` to
``event_counting.group_count[7][3]``), at the same +56.7 ps as in the
tile's sign-off run. Across the boundary the worst setup path runs from
the band controller's ``band_reset_n`` into the tile's configuration
registers (+84.0 ps flat, +80.6 ps at the tile's ``rst_n`` pin when the
top is timed with the tile's Liberty). The worst hold across the boundary
is at FF from ``scan_in[0]`` into the tile's tail store, +14.0 ps flat
against +6.8 ps at the tile's ``scan_in[0]`` pin with the Liberty model.
With the core clock cut from 943 ps to 700 ps the check fails::

    FAIL func SS setup worst -186.3 ps, g_band[0].u_tile/check[113].unit.time_like$_DFF_P_/QN to g_band[0].u_tile/event_counting.group_count[7][3]$_DFF_P_/D

Not checked
-----------

- The ``peak`` power runs are subsets of sign-off (``--only power,ir``),
  not whole runs. The whole runs of both levels take ``workload`` in the
  window, and pass their power and IR checks there.
- Both powers are estimates. The macros have only a typical Liberty view,
  and each tile is one block of the top's solver at the power of its own
  run.
- The top's share of the drop is one value for each instance and rail, as
  above. How the drop varies across the top's M7 straps over a tile was
  not seen here, and is now solved by ``make ir-instances``.
- In flat timing the port budgets count from the mean clock arrival of
  all registers of the clock, those inside the tiles included, whereas
  sign-off at the top counts its own registers only. One driver in each
  tile has no parasitics: the unused carry output of a full adder
  (``_25856_/CON``).
