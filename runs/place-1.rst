==============================================
place-1: first placement of the full-size RTL
==============================================

1 Run
=====

The RTL as it stood before commit 9ac7fa5 (uncommitted, the same units at full
size) went through ``make place``: synthesis, floorplan.tcl, pdn.tcl and
place.tcl at 8 threads, then a global route for congestion. It was the first
run of the scripts on the real netlist after their development on a stand-in.

2 Result
========

The outline came out at 297.65 x 148.77 um from 8,807 um2 of cells. Every
macro was placed by query: the lane of each buffer macro was found by tracing
its write data back to ``lane0_data`` or ``lane1_data``. The floorplan check
passed on all items, and ``signoff run --early`` passed lock, placement (taps),
constrained, exceptions and sdc.

The placed figures are given in the following table.

=====================  ============
figure                 value
=====================  ============
cells (no taps)        68,157
utilization            54.8%
setup WNS (SS, func)   -3,574 ps
setup TNS              -553.3 ns
global route overflow  0
=====================  ============

Global routing needed 11 extra iterations and then ended with no overflow
(M3 at 44% and M2 at 39% of their tracks), so the 20 um bank and buffer
channels and the 4 um gaps between macro backs were kept.

3 Decision
==========

The floorplan stands as drawn. The timing misses come from the RTL: the worst
path (-3,574 ps) is the link_tx header CRC, 90 XOR levels in one cycle, and the
completion macro enable (-978 ps) follows a long compare in cpl_unit. Neither
can be closed by placement.

4 Not checked
=============

Hold, clock tree and routing were not run. The RTL of this run was not
committed, so the run cannot be repeated exactly.
