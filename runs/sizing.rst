Sizing at the first synthesis
=============================

The tile was synthesized at the slow corner (SS, 0.63 V, 100 C) with the
register policy that keeps every RTL register, at three row widths. The
package parameter ``ROW_WIDTH`` was set in a copy of the package for the
96 and 112 runs. RTL of commit a2f0e64, synthesis script of 873b138.

========= ====== ====== ======== ====== ==========================
Width     Cells  Flops  Area um2 SLVT   Checks a round (coverage)
========= ====== ====== ======== ====== ==========================
128       19,166 6,202  2,972.5  0.5%   65,536
112       17,045 5,455  2,622.9  0.8%   57,344
96        14,672 4,708  2,263.7  0.7%   49,152
========= ====== ====== ======== ====== ==========================

The target is about 25,000 tile cells as placed. At 128 the netlist has
19,166 cells, and placement with scan flops, taps and repair buffers
brings it to 21,754 instances (the placement record). That is the width
nearest the target, and it also covers all 65,536 checks of the
controller, so ``ROW_WIDTH`` stays at 128.

The flop count is above the plan's 5,000 because the event count keeps
784 in-group prefix bits in stage 3 and the compactor keeps a slot index
for every check in stage 5. The tail store is 1,536 flops, as planned.
An option noted for later is to form the in-group counts in stage 4,
which saves 392 flops without lengthening the claim loop.
