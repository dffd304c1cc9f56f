Drop at every tile instance, resolved over each outline
=======================================================

The sign-off command's drop solver at the top takes each tile as one
block, so its voltage file holds one point for each tile instance and
rail. The earlier composition (Drop at every tile instance, and flat
timing) therefore added one top value to the whole of each tile's own
map. The eight instances sit at different offsets to the bumps, and a
single value can't show where over a tile the top's grid is weakest. We
now solve the top with each tile's current entering the top's grid where
the tile draws it.

Method
------

``make ir-instances`` (``flow/checks.mk``) runs in three steps on the
routed top and on the power runs of both levels.

1. ``scripts/ir_inputs.py`` takes the run of the larger power at each
   level. These are the ``peak`` runs, 12.70 mW a tile and 232.02 mW at
   the top. From the tile's own solution (its ``ir/VDD.current.csv`` and
   ``ir/VSS.current.csv``) it takes the current in every via between M5
   and M6, which is the current that the tile's grid draws from each point
   of its M6 straps: 528 points on VDD and 578 on VSS, 18.14 mA on each
   rail. It takes the power of every other cell and macro of the top from
   the top's power table, with the specification's 4 mW added to each
   ring-buffer macro, and checks that the parts add up to the run's power.
   The feed points are those of the sign-off run, a point on each M9 strap
   under every bump's pad, written by the top's floorplan.
2. ``flow/predecoder/ir_instances.tcl`` reads the routed top into the
   layout tool and solves it twice with ``analyze_power_grid``, fed at
   those points. In the ``resolved`` solution each tile's M6 supply straps
   become wires of the top, the tile instance is taken out, and a sink
   cell with one supply pin on M6 stands at each of the tile's points,
   mirrored for the lower row. Each sink draws its point's current. The
   top's own M7 straps and their vias onto the tile's M6 are unchanged, so
   the current runs from each point along the tile's strap to the nearest
   via and up the top's mesh. In the ``lumped`` solution each tile is one
   block at its whole power, for comparison. Nothing is saved to the
   database.
3. ``scripts/ir_compose.py`` gives every cell of each instance the top's
   drop at the nearest sink of its rail, adds the tile's own drop there,
   and scales both by 1.25. Drop is linear in the current, so the scaling
   is exact. Each instance gives two items a rail: the sum against the
   specification's 3%, and the top's largest share over the outline at
   virus power against the top's 2.0%. The maps are
   ``build/checks/ir/instance_B.png`` and, point by point,
   ``instance_B.csv``. ``make handoff`` ships both with ``summary.tsv``.

We checked that the tile's current enters the top's grid at its straps.
With the solver's current file written once, the 512 vias from M7 onto
band 2's VDD straps carried 18.19 mA, the tile's 18.14 mA and the few
top cells at its edge. With M8 and M9 at ten times their resistance the
drop rose everywhere, so the solver reads the layer values that the
script sets. M8 and M9 take M7's sheet resistance of 0.401 ohm a square,
since the platform gives them none.

Results
-------

Run on the layouts of commit 53f9ecd (whole runs ``signoff-5`` and
``signoff-full-5``, ``peak`` runs of ``make power-peak-tile
power-peak-top``), all at 1.25 times the ``peak`` power::

    PASS g_band[7].u_tile VDD 1.084% at (378.16, 4.32) um: top 0.873%, tile 0.211%, limit 3%
    PASS g_band[7].u_tile VDD top share 0.706% at virus power, limit 2%
    32 passed, 0 failed

All figures are in % of 0.70 V at 1.25 times the ``peak`` power. The
bump offset is that of the nearest bump of the rail from the instance's
centre. The last two columns are the earlier figures, from the command's
one-node solution: the tile's node, and that node added to the tile's
worst point.

===== ====== ============ ========= ========= ============== =========== ========== ==========
Band  Rail   Bump offset  Worst     Top share Top share      Top share,  One node   One node,
             x, y (um)    resolved  at worst  over outline   one block              worst
===== ====== ============ ========= ========= ============== =========== ========== ==========
0     VDD    -28.6, +8.1  0.89      0.64      0.06 to 0.66   0.56        1.26       1.51
0     VSS    +21.4, +8.1  0.96      0.73      0.07 to 0.75   0.67        0.96       1.22
1     VDD    -26.2, +8.1  0.89      0.64      0.07 to 0.68   0.63        1.24       1.49
1     VSS    +23.8, +8.1  0.82      0.58      0.07 to 0.64   0.65        1.08       1.33
2     VDD    -23.8, +8.1  0.90      0.65      0.13 to 0.67   0.68        1.27       1.52
2     VSS    +26.2, +8.1  0.79      0.58      0.09 to 0.62   0.65        1.14       1.39
3     VDD    -21.4, +8.1  1.06      0.85      0.09 to 0.86   0.69        1.23       1.48
3     VSS    +28.6, +8.1  0.79      0.56      0.06 to 0.61   0.56        1.08       1.33
4     VDD    -28.6, -8.1  0.90      0.65      0.04 to 0.68   0.57        1.24       1.49
4     VSS    +21.4, -8.1  0.94      0.70      0.10 to 0.72   0.64        0.99       1.24
5     VDD    -26.2, -8.1  0.90      0.65      0.05 to 0.70   0.64        1.22       1.47
5     VSS    +23.8, -8.1  0.79      0.56      0.10 to 0.62   0.64        1.09       1.34
6     VDD    -23.8, -8.1  0.90      0.65      0.10 to 0.68   0.68        1.24       1.49
6     VSS    +26.2, -8.1  0.79      0.58      0.12 to 0.62   0.65        1.15       1.41
7     VDD    -21.4, -8.1  **1.08**  0.87      0.06 to 0.88   0.70        1.19       1.44
7     VSS    +28.6, -8.1  0.77      0.54      0.08 to 0.59   0.53        1.09       1.34
===== ====== ============ ========= ========= ============== =========== ========== ==========

The worst instance is now band 7 on VDD, at 1.08% against 3%, in the
tile's south-east corner. Bands 3 and 7 sit at the die's east edge, and
the nearest VDD bumps there (x = 318 and 368 um) stand 50 um away in y
from the tile rows, so the top's share climbs to 0.88% at their far
corners. Over every outline the top's share spans about ten to one, from
under 0.1% beside a bump to 0.6 to 0.9% between bumps. Its largest value
at virus power is 0.71%, against the top's 2.0%. No instance needs a
change to the grid.

The resolved figures lie below the one-node ones. The layout tool's own
one-block solution gives a tile 0.53 to 0.70%, close to the largest value
of the resolved share over the same outline, whereas the command's
solver gives each tile's node 0.96 to 1.27% on the same grid, feed points
and powers. Both solvers agree on the top's own worst point (1.11% and
1.13% on VDD at virus power), so the difference lies in how they join a
block's pins to the grid. We did not look into the command's solver. The
one-node composition stays the more pessimistic figure, at 1.52%, and
both pass.

Failing case
------------

``make test-ir-compose-bad`` runs the composition on
``tests/cases/ir_bad``, two instances of a small tile, with one VDD sink
of the lower instance at 16 mV. It fails on both items of that
instance::

    FAIL g_band[1].u_tile VDD 3.125% at (8.00, 2.00) um: top 2.857%, tile 0.268%, limit 3%
    FAIL g_band[1].u_tile VDD top share 2.286% at virus power, limit 2%
    6 passed, 2 failed

Not covered
-----------

- Each cell takes the top's value at the nearest sink, not a blend of
  the sinks around it, and the tile's own map was solved with its M6
  straps held at the supply. The lateral drop along the tile's M6 straps
  is in the top's solution, so nothing is counted twice, but the
  redistribution of the tile's current by the top's drop (under 1% of
  the supply) is left out.
- The powers are those of the ``peak`` runs, with the macros' typical
  Liberty view and the specification's 4 mW, so all figures are
  estimates.
- The sink cells and strap wires exist only in the analysis session.
  The sign-off command's own IR check of the top still takes each tile as
  one block (``signoff-full-5``: 1.26% VDD, 1.13% VSS at the workload
  against the top's 2.0%).
