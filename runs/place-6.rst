=====================================================
place-6: decide registers held in the center column
=====================================================

1 Cause
=======

In signoff-9 the timing-driven placement spread rev A's decide logic over
200 um of the die (runs/signoff-10.rst, section 1). Rev B's rule paths run
from ``u_decide.ack_seq_q`` through the result slots' stored numbers to the
window pointers and the insert state, so they crossed the die about twice.
The placement flow held none of these cells to the center column that the
floorplan gives the decide stage.

2 Change
========

``flow/place.tcl`` (3e71c3b) places the 1,180 decide-cycle registers in the
center column before global placement and holds them there (FIRM) while
every other cell is placed. They are the flops of ``decide`` other than its
segment table, and the cache's result slots and insert state. Their
arrangement comes from a quadratic placement (``global_placement
-skip_nesterov_place``), whose middle 90% in each axis is scaled onto the
column. The column lies between the halos of cache macros 3 and 4, x =
109.96 to 153.57 um, and from y = 60.30 um to the north core edge.

``scripts/check_floorplan.tcl`` gained the item ``decide_column``, which
fails when one of those flops lies outside the column. On signoff-9's placed
database it fails:

::

   FAIL decide_column          608 of 1180 outside the center column, first u_cache.u_insert.decide_ticket\[0\]$_SDFF_PP0_ at (83.2, 104.8)

3 Trials
========

Three ways of choosing the held positions were placed on signoff-9's
synthesized netlist and power grid, each with ``flow/place.tcl`` in a build
folder of its own at 7 or 8 threads. The figures are the place stage's, at
SS with the placement parasitics estimate and ideal clocks, where the decide
registers are held to 850 ps.

=====================================  ==========  =========  =======  ========================
Held positions                         Setup WNS   TNS        Cells    Result
=====================================  ==========  =========  =======  ========================
none (signoff-9)                       -45.5 ps    -0.34 ns   54,667   spread over 200 um
uniform ranks over the column          -139.6 ps   -6.40 ns   55,436   rejected
free placement scaled onto the column  -62.5 ps    -0.59 ns   55,258   one more global placement
quadratic placement scaled onto it     -63.6 ps    -0.56 ns   55,473   taken
=====================================  ==========  =========  =======  ========================

With uniform ranks the registers of one group (the window pointers, for
example) were spread over the whole 86 um height of the column. Scaling
keeps each group together. The taken trial, with a 1 um margin inside the
column, put the groups as follows (committed with a 2 um margin).

===============================  ===============  ==============
Group                            x (um)           y (um)
===============================  ===============  ==============
``u_decide.ack_seq_q``           150.2 to 151.6   69.1 to 72.4
``u_decide.next_seq``            144.9 to 150.4   75.3 to 77.2
Result slots                     121.4 to 140.4   78.8 to 98.5
Window pointers                  122.8 to 130.5   79.9 to 86.7
``u_decide.u_window``            121.4 to 148.8   78.6 to 98.0
===============================  ===============  ==============

The worst place-stage paths of the taken trial end at the window pointers
from the result slots, -63.6 ps against 850 ps, which leaves +86 ps at the
full period before clock tree and repair. In that trial 14 of the 1,180
registers ended 0.9 um below the column after legalization, so the committed
margin is 2 um.

The committed change at 3e71c3b, placed by ``make ci`` in a fresh clone at
12 threads, gave the following figures, and the floorplan check passed.

======================  =======================================
Figure                  Value
======================  =======================================
cells (no taps)         55,609
utilization             54.1%
setup WNS / TNS         -58.6 ps / -0.58 ns (850 ps decide hold)
hold WNS (ideal)        +11.3 ps
======================  =======================================

::

   PASS decide_column          1180 registers in x 109.96 to 153.57 um, y above 60.30 um

4 Not run
=========

No routed database and no sign-off run has been made with this placement
yet. Rev A's timing after the route, and rev B's decide cycle on the new
rev A database, are not known. signoff-9 and signoff-11 remain the last
sign-off figures, both on the earlier placement.

5 CI
====

``make ci`` passed in a clean clone of 3e71c3b (20 minutes at 12 threads),
with the floorplan check above among its steps. The commits after it change
only documents and records.
