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

Four mutants survive, and no legal stimulus shows them:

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
