First mutant run
================

The sign-off command's mutant check ran on the RTL and testbench of commit
7e30a92 (``signoff run signoff/predecoder.toml -j 4 --only mutants``,
882 s). It passed both bars. Before the mask fix in that commit, six runs
failed with no mutant on, because the mask words above the first were
indexed by a product that one RTL reader sized to the address operand and
so always read as word 0. The mask words are now indexed as register words.

============================ ======= ======== ========== ========
Draw                         Counted Caught   Survived   Replaced
============================ ======= ======== ========== ========
All modules                  30      27       3          3
Control logic                20      15       5          0
============================ ======= ======== ========== ========

Three mutants of the first draw were proved to change no output and were
replaced by new draws.

The survivors, which the next round of tests takes on:

==== ========================================================================
No.  Mutant
==== ========================================================================
12   BIST sequencer: the constant of ``phase == DRAIN`` inverted in the clear of the results
13   tile: reset of the stage-2 valid stuck inactive (band 4)
22   event count: in-group prefix bit 2 at check 10 of group 7 stuck at 0 (band 0)
92   band controller: the condition that sets the armed bit inverted
95   compactor: the row-pair kind stuck at the time-like kind (band 6)
101  write-back: the write strobe stuck active outside the tail rows (band 6)
104  register port: the load condition of ``reg_rdata`` stuck (read data reloaded while ``reg_ack`` is 1)
108  write-back: reset of the held row's valid stuck inactive (band 6)
==== ========================================================================
