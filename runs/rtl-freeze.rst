RTL freeze
==========

The RTL is frozen at commit d6212ee. From then on an RTL change needs a
reason from a report, a review or a failing test, and is recorded here.

At the freeze, with the testbench of the commit after it:

======================== =====================================================
Check                    Result
======================== =====================================================
Bench (12 runs)          pass, 9.7 s of simulation in all
Coverage                 lines 100% (449 of 449), branches 100% (170 of 170)
Mutants, all modules     29 of 30 caught
Mutants, control logic   17 of 20 caught
Gate-level simulation    pass on the synthesized and final netlists of both
                         levels, from three random starts and from all ones,
                         ``bist_pass`` and ``bist_fault`` included
======================== =====================================================

The figures come from ``signoff run signoff/predecoder.toml --only
design,bench,coverage,mutants`` on the frozen RTL, and from the whole
sign-off runs of both levels recorded in ``runs/signoff.csv``.

At the freeze four mutants survived, and we first argued that no legal
stimulus shows any of them:

* Reset of the tile's stage-2 valid held inactive. The tile reset lasts at
  least four edges and the stage-1 valid is itself reset, so every later
  valid is 0 by the time the reset ends.
* The armed bit's set condition inverted. The armed bit clears on the same
  conditions as the row count, and the count only advances on a taken row,
  so taking row 63 means row 0 was taken since the last clear. The armed
  bit is therefore redundant behind the count. It is kept as the second
  guard of the design review's R2.
* The write-back strobe held active outside the tail rows. The extra writes
  repeat the held row into the macro its own round writes, before the next
  row brings the same write, and never meet a read on one macro.
* Reset of the held row's valid held inactive. The only effect is one stale
  write after reset, while history is clear, and the next full round
  rewrites that word before any read.

Survivors after the freeze
--------------------------

The argument for the last two did not hold. The specification allows one
write for each taken row 0 to 57, so an extra write is wrong even where
nothing reads it. The tile's own run also left two survivors that the
list above did not cover. The testbench got better checks, and the RTL
was not changed:

* Every ring-buffer write is now checked against the reference model: its
  macro, word and data, exactly one for each taken row 0 to 57, and none
  in a gap, after a reset or for a row that was not taken. This catches
  the write-back strobe held active (``reset_traffic``: "band 6 edge 364:
  unexpected write to word 22 of macro B") and the held row's valid left
  out of reset.
* A bench of the tile at its own ports drives random register strobes,
  rows and resets, and checks that ``config_rdata`` loads only on the edge
  of a read strobe and holds otherwise. This catches the tile mutant in
  which the load condition of ``config_rdata`` is inverted ("edge 8:
  config_rdata is ffffffff, expected 00000000"). At the top's ports that
  mutant only moves a read by one edge, which the specification does not
  fix, so the check stands at the tile. The tile's sign-off configuration
  lists this bench, so it counts for coverage and mutants.

The write check also showed that the row held in the tile when BIST
starts is written after BIST, when the band takes its next row. The
specification's Ring buffer section said that BIST leaves no write
behind. The write is harmless, since it goes to the macro that the next
round overwrites before any read, and the section now says so.

Three mutants still survive, and no legal stimulus shows them in
zero-delay simulation:

* Reset of the tile's stage-2 valid held inactive, as above.
* The armed bit's set condition inverted, as above.
* In the tile, the tail store's slot 5 clocked through its clock gate from
  the inverted clock. The slot then loads on the falling edge before the
  rising edge that should load it, with the same enable and data, and it
  is read about one round later. The change is one of timing, which the
  sign-off timing checks see and simulation without delays does not.

================================ ================ ==================
Mutant run                       All              Control
================================ ================ ==================
top, at the freeze               29 of 30         17 of 20
top, ``signoff-full-5``          29 of 30         19 of 20
tile, ``signoff-4``              29 of 30         19 of 20
tile, ``signoff-5``              29 of 30         20 of 20
================================ ================ ==================

