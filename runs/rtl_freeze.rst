=====================================
RTL freeze and the outline it fixes
=====================================

1 Freeze
========

The RTL is frozen at commit 1a1666b, the last commit that changed ``rtl/``
or ``design.json``. Every later change to the RTL needs a reason from a
report, a review or a failing test, and is recorded here with it. The rev B
change is not an RTL change of this revision; it is applied as a patch to a
copy, as the ECO.

The frozen netlist is the one that run place-5 placed: 54,859 synthesized
cells and 7,680 um2 of cells beside 14,233 um2 of macros (21,620 um2 in all,
``WINDOW_DEPTH`` = 4).

2 Outline
=========

The outline follows from the frozen netlist at the starting utilization of
52%. The core height is a whole number of rows (0.27 um) and the width a whole
number of 0.432 um steps, and the die is 1.08 um larger than the core on every
side. The figures are given in the following table (run place-5, commit
1a1666b).

==================  ================================
figure              value
==================  ================================
die width           292.46 um
die height          147.42 um
die area            43,114 um2
aspect ratio        1.98
core                290.30 x 145.26 um (42,169 um2)
utilization         52% at start, 54.1% placed
==================  ================================

From the freeze on, ``flow/floorplan.tcl`` must give exactly this die from the
frozen netlist, and the project's own target check compares the final
database with these figures.
