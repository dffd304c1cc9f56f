Tile budgets of the 1.06 GHz releases
=====================================

The 1.06 GHz tile was laid out, signed off and handed off with port
budgets planned from the top's floorplan. The budget check on the routed
tops (``make report-budgets``) showed five of its six groups short of the
top's measured part on both the 1.0 and the 1.1 top (review S1). A tile
that just met them would pass alone and fail at the top by up to 188 ps.
The released tile had the slack to cover it, and flat timing passes.

Cause and fix
-------------

The planned route allowances were too small for the longest paths. The
``state_in`` path comes through the macro read select, whose select is
the band's parity register, not from the macro alone. The write data and
read data run to and from the west end of the spine, and the write-back's
worst pin is the parity into the macro address. The planned table gave
none of these.

We kept the layouts and views as built and added the budgets that the tile
is signed off and handed off with, in ``constraints/predecoder_tile/signoff/``.
The flow's stamps take every ``.sdc`` file of the tile's constraint folder
but none of its subfolders, so a folder below it leaves every stamp as it
was. Each budget is the larger part of the two tops, rounded up to the next
10 ps that leaves more than 5 ps, the rule that reproduces the grade's six
budgets. Where the part is under the planned budget, that budget stays. The
groups follow the ports, as in the grade, so that ``row_parity``,
``scan_in``, ``config_wdata`` and ``config_rdata`` no longer raise their
neighbours. The sign-off configuration, ``make check-budgets`` and the
hand-off's mode SDCs read the new files, and ``make report-budgets`` keeps
the planned table.

From ``make report-budgets``, 1.0 top::

    FAIL state_in*: top part 618.0 ps at g_band[3].u_tile/state_in[110] (far end g_band[3].u_band.row_parity$_DFF_P_/QN) is over the budget of 430 ps by 188.0 ps
    FAIL row_*: top part 392.5 ps at g_band[5].u_tile/row_parity (far end g_band[5].u_band.row_parity$_DFF_P_/QN) is over the budget of 250 ps by 142.5 ps
    FAIL from_spine: top part 511.3 ps at g_band[7].u_tile/config_wdata[6] (far end u_regs.wdata[6]$_DFFE_PP_/QN) is over the budget of 400 ps by 111.3 ps
    FAIL write_back: top part 407.3 ps at g_band[7].u_tile/state_write_parity (far end g_band[7].u_band.u_ram_b.u_sram/addr_in[2]) is over the budget of 300 ps by 107.3 ps
    FAIL to_spine: top part 500.3 ps at g_band[4].u_tile/config_rdata[0] (far end u_reg_port.read_data[0]$_SDFFE_PP0P_/D) is over the budget of 400 ps by 100.3 ps
    6 groups, 5 over budget

Before and after
----------------

The parts come from ``make check-budgets`` on the parasitics of the
recorded runs ``build/signoff/predecoder`` and
``build/signoff/predecoder_eco``, with the tile's insertion delay (135.4 ps
at SS) from ``build/signoff/predecoder_tile``. The tile's slack is the
worst setup slack at SS from any port of the group, timed on the
parasitics of the new tile run ``build/s1/signoff_tile`` with each set of
constraints. All figures are in ps.

================================= ======= ======= ======= ====== ========== ==========
Group                             1.0 top 1.1 top Planned New    Tile slack Tile slack
                                                                 planned    new
================================= ======= ======= ======= ====== ========== ==========
``state_in``                      618.0   617.7   430     630    +341.2     +141.2
row inputs but ``row_parity``     159.6   162.1   250     250    +78.6      +78.6
``row_parity``                    392.5   395.5   250     410    +498.6     +338.6
reset and register strobes        370.4   376.3   400     400    +60.8      +60.8
``scan_in``                       457.5   459.1   400     470    +325.9     +255.9
``config_wdata``                  511.3   520.7   400     530    +267.9     +137.9
write-back                        407.3   406.9   300     420    +320.5     +200.5
``event_*``                       101.8   101.8   250     250    +433.6     +433.6
``config_rdata``                  500.3   498.8   400     510    +287.0     +177.0
``scan_out``                      92.8    92.8    400     400    +344.3     +344.3
================================= ======= ======= ======= ====== ========== ==========

``make check-budgets`` passed on both tops, 10 of 10 groups each, with the
least margin +9.3 ps (``config_wdata`` at the 1.1 top). The whole sign-off
run of the tile at the new budgets passed::

    PASS  slack        30 of 30 items passed, 500 s
    PASS  sdc          20 of 20 items passed, 880 s
            note: the design's flow.sdc names constraints/predecoder_tile/func.sdc, which the main [[mode]] does not list
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS predecoder_tile: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels

Its figures equal runs/signoff.csv, since the worst setup path (+56.7 ps at
SS) lies inside the tile and the worst output path (+177.0 ps, from
``config_rdata``) is not its worst path. The note is expected, because the
layout keeps the planned constraints. The early sign-off of the placed tile
at the new budgets (``build/s1/early_tile``) gave SIGNOFF PARTIAL with its
five checks passed. Nothing went into signoff/pending.

Run folders
-----------

- ``build/s1/signoff_tile``: whole sign-off of the released tile at the new budgets
- ``build/s1/early_tile``: early sign-off of the placed tile
- ``build/s1/budgets``: ``make check-budgets`` (both tops) and, under
  ``built/``, ``make report-budgets``
- ``build/s1/budgets_newrun``: ``make check-budgets`` with the insertion
  delay of the new tile run, the same 135.4 ps and the same tables
- ``build/s1/handoff``: a trial ``make handoff``, 60 files, whose tile mode
  SDCs differ from the released ones in the port delays alone

What was not checked
--------------------

The tops were not signed off again, because their layouts, constraints and
the tile's views are as released. The stamps of every stage of the tile,
the 1.0 top and the ECO'd top were recomputed after the change and equal
those on disk, and the final DEFs keep their checksums. Hold is unchanged,
since every minimum delay stays as planned.
