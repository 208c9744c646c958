=================================================
closure-4: incremental reroute without DRT-1231
=================================================

1 Cause of the stops
====================

Closure-2 and closure-3 stopped in the incremental detailed route on a pin
of a cell that the repair had not changed (DRT-1231, runs/closure-2.rst).
The placement stage spreads cells in global placement with one site of
padding on each side, but no stage sets padding for legalization, so
``detailed_placement`` in the closure stage packed new and resized cells
against unchanged ones. The router had computed pin access for the
unchanged cell with its old neighbour, kept its wires, and found no access
point once a new cell abutted it.

2 Fix
=====

``flow/closure.tcl`` now legalizes only the cells that the repair added,
resized or moved. Each of them gets one site of padding on each side
(``dpl::set_padding_inst``), and every other placed cell is set LOCKED
around ``detailed_placement`` and PLACED again after it, so no unchanged
cell moves and none gets a new neighbour. Should the router still stop on
DRT-1231, the stage removes the wires of that cell's nets and routes again,
up to three times, and then routes every signal net from the guides.

3 Run
=====

The stage ran on the detail-routed database of route-2 (the input of
closure-1) at 6 threads, with the working tree of this change.

::

    closure: routed         setup SS   -61.4 ps (TNS    -976.4), hold FF    -9.5 ps (TNS     -36.0)
    closure: repaired       setup SS    10.4 ps (TNS       0.0), hold FF    10.0 ps (TNS       0.0)
    closure: 574 cells new, resized or moved
    closure: 1273 nets rerouted
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0267] cpu time = 02:57:39, elapsed time = 00:33:43, memory = 25665.20 (MB), peak = 28237.80 (MB)

The incremental route finished in its first attempt in 34 minutes, with no
DRT-1231. The one violation left is the M4 spacing marker between the two
completion macros, which this database still has abutted. The router needs
about 28 GB even for an incremental route, so no second route can run
beside it on this machine.

The final stage on this database (flow extraction) gave the following.

=====================  ===========  ============  ============
Figure                 closure-1    closure-4     change
=====================  ===========  ============  ============
Setup WNS at SS        -7.1 ps      -12.5 ps      -5.4 ps
Hold WNS at FF         -0.1 ps      -7.2 ps       -7.1 ps
Hold at macro inputs   +12.7 ps     +12.7 ps      0
Nets rerouted          2,189        1,273         -916
=====================  ===========  ============  ============

The closure-1 figures are the sign-off command's, the closure-4 figures the
flow's own extraction, so they compare only roughly. The reroute took 23 ps
of setup and 17 ps of hold from the repaired figures. Part of that came
from registers that the repair resized, since a resized register moves its
clock pin and its whole leaf net is routed again.

4 Next
======

The stage now keeps every register at its size during the repair (dont
touch), and repairs with 25 ps of setup and 15 ps of hold margin. The same
legalization and reroute serve the rev B ECO.
