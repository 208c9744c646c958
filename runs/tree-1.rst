=====================================================
tree-1, tree-2 and decide-1: clock leaves and decide
=====================================================

1 Runs
======

The three runs started from the committed flow of ff5db6f with the working
tree of the changes that landed in b8c6e95. They ran at 8 threads in build
folders of their own, through global routing and its repair (tree-1 and
tree-2) or through the clock tree (decide-1). Figures are the flow's own, on
the placement estimate after the tree and on global-route parasitics after
routing, both at SS and FF.

2 tree-1: the clock wire model
==============================

The tree was built with the leaf wire of M2 and M3 (41 ohm/um) in place of
M5 (19 ohm/um), leaf clusters of 12 sinks in 20 um, a buffer for each 15 um
bin of any leaf net with a pin over 50 ps at SS (33 nets, 139 buffers), and
the scan enable tree. After the tree the estimate looked good, but on the
router's parasitics the leaves were as slow as in closure-1.

====================================  ============  ================
Figure                                cts           global route
====================================  ============  ================
Insertion at SS                       450.8 ps      483.0 ps
Spread at SS / FF                     86.9 / 71.4   170.3 / 148.4 ps
Port registers from the mean, SS      +25.7 ps      +75.4 ps
Slowest register clock pin at SS      83.9 ps       222.4 ps
Clock buffers                         1,756         1,756
====================================  ============  ================

The slowest pin sits on a leaf of the gated tree of a result slot. Its
driver is a branch buffer of that tree, about 30 um from its ten sinks:

::

    Net clknet_3_2__leaf_u_cache.u_result.g_slot[2].fixed_clk
     Wire capacitance: 24.8-24.8
     Number of loads: 10
    Driver pins
     clkbuf_3_2__f_u_cache.u_result.g_slot[2].fixed_clk/Y output (BUFx12f_ASAP7_75t_L) (111, 102)
    Load pins
     u_cache.u_result.g_slot[2].fixed_reg[57]$_DFF_P_/CLK input (SDFHx4_ASAP7_75t_L) 0.4-0.6 (78, 112)
     ...

The router gives leaf nets the signal layers, since its clock layer range
holds only for nets between clock buffers, and in the congested cache
channel it took this one through about 140 um of M2 and M3 for a Steiner
length of about 50 um. The estimate, which has no detour, cannot see that.

The repair on global-route parasitics ended at -35.0 ps of setup, on an
input path whose port delay counted from a register clocked at 600.3 ps
against a mean of 483 ps. The stage read the SDC before it loaded the
router's parasitics, so the reference register for the port delays was
picked without them.

3 tree-2: leaves that reach too far
===================================

The split now also takes every leaf net with a load more than 15 um from its
driver (314 nets, 1,179 buffers), so that the long part of such a net runs
between clock buffers, which the router keeps on M4 to M7. The route stage
loads the router's parasitics before it reads the SDC. The run restarted at
the tree on the placed database of tree-1.

====================================  ============  ================
Figure                                cts           global route
====================================  ============  ================
Insertion at SS                       459.1 ps      472.8 ps
Spread at SS / FF                     82.4 / 63.9   127.8 / 97.3 ps
Port registers from the mean, SS      -31.2 ps      +38.7 ps
Slowest register clock pin at SS      84.0 ps       88.7 ps
Clock buffers                         2,895         2,895
====================================  ============  ================

The slowest pin on global-route parasitics is now a macro clock pin (the
read clock of a lane 1 buffer macro), and the slowest register pin dropped
from 222 to under 89 ps at SS. The spread still grows by about 45 ps from the
estimate to the router's parasitics, so the project's bar of 100 ps at SS is
not met at global route.

::

    route: global route   setup SS  -371.9 ps (TNS  -36278.9), hold FF   -41.4 ps (TNS   -2554.7)
    route: repair setup   setup SS    25.1 ps (TNS       0.0), hold FF   -41.4 ps (TNS   -2950.5)
    route: repair hold    setup SS     0.4 ps (TNS       0.0), hold FF    10.6 ps (TNS       0.0)

Hold before repair improved from -85.5 to -41.4 ps with the tighter tree.
The hold repair took 25 ps of setup back, so the stage ends with little
setup margin before detailed routing.

4 decide-1: SLVT and the decide-cycle target
============================================

The project's own check read 6.1 ps of setup slack at SS into the decide
registers of closure-1, against the 150 ps that rev A keeps for rev B. In
tree-1's placement the decide pointers were the worst endpoints of the
design at -47.9 ps. Run decide-1 repeated floorplan, placement and tree
with SLVT cells available to repair and the decide registers held to 850 ps
in placement and repair.

The target did not take effect in placement, because it was set before the
scan flops were swapped, which rebuilds their pins; in that run the decide
pointers placed at +57.8 ps without it, which shows how much the placement
alone varies on these paths. In the tree stage the target held, and repair
met it:

::

    decide cycle: 647 registers held to 850 ps
    slow  setup WNS     9.1 ps, TNS       0.0 ps
    slow  hold  WNS     6.3 ps, TNS       0.0 ps
    fast  hold  WNS     2.1 ps, TNS       0.0 ps

The setup figure includes the target, so the decide registers stood at
159 ps or more against the full period on the placement estimate. Repair
used 361 SLVT cells (0.6% of 60,837), far inside the 25% bar. The committed
flow sets the target after the swap.

5 Not checked
=============

None of these runs went through detailed routing, so the spread and slew
after detailed routing, and whether the decide margin survives it, come from
the whole run that followed.
