==========================================
floorplan-backs: macro backs abut
==========================================

1 Cause
=======

Global routing of place-2 ended with an overflow of 377, nearly all of it at
the foot of the center column. The column sat between two cache groups whose
macro backs stood 4 um apart (one halo each), and it holds the cache queues,
the insert engines and the decide stage.

2 Runs
======

Three placements of one netlist (the RTL of commit 51603da with the working
tree edits of 06:12, 59,700 cells) were routed globally. The base kept the 4 um
gaps, the second run let the backs abut (``set backs 0.0`` in floorplan.tcl),
and the third kept the gaps and lowered the placement density from 0.55 to
0.45. The results are given in the following table.

=====================  ==========  ==========  ================
figure                 base        backs abut  density 0.45
=====================  ==========  ==========  ================
center column          36.5 um     44.1 um     36.5 um
GR extra iterations    50          14          over 44
GR overflow            332         0           not finished
GR wire length         0.887 m     0.824 m     \-
GR run time            32 min      3 min       over 30 min
setup WNS (ideal)      -3,564 ps   -3,595 ps   -3,608 ps
setup TNS (ideal)      -283.7 ns   -373.9 ns   -484.2 ns
=====================  ==========  ==========  ================

::

    base:       Total  4833980  1309054  27.08%  26 / 11 / 332
    backs abut: Total  4832288  1212890  25.10%   0 /  0 /   0

The timing of this netlist was limited by its RTL (the link_tx header CRC),
so the slack figures only show the noise of timing-driven placement.

3 Fix
=====

Macro backs now abut in both bands. The rows between two backs were cut by
their halos anyway, so no placement area is lost, and the 8 um go to the
center column. The halos on every other side stay at 2 um.

4 Not checked
=============

Abutting fakeram macros were not yet run through detailed routing or DRC.
