===================================================
route-2: global routing and repair on its parasitics
===================================================

1 Run
=====

The clock tree database of run cts-2 went through ``flow/groute.tcl`` and
``flow/route.tcl`` as committed in a568674, at 8 threads. The global router
ran 20 overflow iterations on M2 to M7 (clock nets on M4 to M7) with a layer
adjustment of 0.25, and the database was saved. The repair stage then read
the SDC again after the tree and repaired on global-route parasitics, both
corners loaded and the scan enable free, each repair followed by
legalization and an incremental route.

2 Result
========

Each step's worst slack is given in the following table, at SS for setup
and FF for hold, on global-route parasitics.

=================  ===============================  ===========================
step               setup WNS (TNS)                  hold WNS (TNS)
=================  ===============================  ===========================
global route       -206.2 ps (-19,057 ps)           -62.2 ps (-3,099 ps)
repair design      -156.1 ps (-7,171 ps)            -62.0 ps (-3,071 ps)
repair setup       +5.1 ps (0)                      -62.0 ps (-3,070 ps)
repair hold        +5.1 ps (0)                      +4.8 ps (0)
=================  ===============================  ===========================

repair_design fixed 441 slew violations with 740 buffers and 133 resized
cells, setup repair resized 256 cells (124 of them to another threshold) and
added 9 buffers, and hold repair added 418 buffers. The database holds
60,436 cells and no slew or capacitance violation is left on the estimate.
The global route had an overflow of 84 (M4 31, M6 26, M2 14), spread over
single global cells.

The worst path before repair shows where the time went. Clock skew gave
110 ps of it: the launch register was clocked at 500 ps and the capture
register at 390 ps, against a mean of about 456 ps, and two nets on the
way had 218 and 267 ps of slew.

::

    500.3  500.3   clock network delay (propagated)
    ...
    389.8 1389.8   clock network delay (propagated)
   -206.2   slack (VIOLATED)

On global-route parasitics the register latency of ``clk`` spreads from 387
to 588 ps at SS (5% and 95% points 426 and 489 ps) and from 224 to 388 ps at
FF, against 363 to 459 ps at SS on the placement estimate of cts-2.

3 A balance on global-route parasitics
======================================

Run route-3 (commit f6c258e, same placed database) balanced the tree again
on the router's parasitics before repair, with each round's edits routed
incrementally. The balance delays early units and raises the mean as it
goes, so it did not settle in six rounds (349 delay buffers, mean 449 to
462 ps at SS, 41 units still moving). It left -244.3 ps of setup and
-66.6 ps of hold, worse than route-2 before repair, and the repair that
followed stopped with an error of the parasitics estimator:

::

    [ERROR EST-0104] inconsistent parasitics state

The balance was taken out of ``flow/route.tcl`` again, which is back to the
version of route-2. The clock steps that the routed design needs run in the
closure stage on extracted parasitics instead (run closure-1).
