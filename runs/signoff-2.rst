==================================================
signoff-2: make signoff from a clean checkout
==================================================

1 Run
=====

``make signoff`` ran in a clean clone of commit ac75176, with build/ linked to
a new folder under /var/cache and 8 threads. It stopped twice, and each time
the fix was committed, pulled into the clone and ``make signoff`` started
again. The stages before the one that changed were not repeated, because
their inputs' content was unchanged.

========================  ==========  ======================================
Stage                     Minutes     Result
========================  ==========  ======================================
synth to place            9           setup -9.8 ps with the decide target
cts                       6           setup +10.8 ps, hold FF +1.7 ps
groute                    10          overflow 81
route                     9           setup +6.9 ps, hold FF +11.6 ps
droute                    41          0 violations
closure, first            20          stopped: RSZ-3006 (commit dec4ebd)
closure, second           50          2,780 violations (set aside)
final to views            10          on the droute database (fc52e47)
signoff run               21          SIGNOFF FAIL, see section 4
own scripts               3           scan 16 of 16, four-state 54 of 54,
                                      own checks 5 of 7
========================  ==========  ======================================

2 The two stops
===============

The first closure stopped in its electrical repair:

::

    [ERROR RSZ-3006] Failed to insert buffer before loads for net u_cache.g_bank\[3\].u_bank.tag_value\[0\]

The stage had set every register dont_touch to keep its size, and that also
forbids buffering the register's nets. Commit dec4ebd bars the scan flop
masters (dont_use) instead. The second closure repaired to +16.3 ps of setup
(with the decide target) and +15.0 ps of hold, changed 730 cells and removed
the wires of 1,565 nets. Its incremental route then logged:

::

    [ERROR DRT-1231] Pin u_cache.u_order.g_entry\[1\].data_q\[0\]$_DFF_P_/SE does not have access point
    closure: route attempt 1 stopped (DRT-1231), 0 cells without pin access
    closure: every signal wire is removed and routed again from the guides

The capture of the router's output found no pin, so the fallback removed
every signal wire and routed again in the same session. That route kept
exactly the 2,780 violations of the stopped one through all 64 iterations,
mostly shorts on M2, so the router's state after the stop was not usable.
The database was set aside and the detail-routed database (no violations)
was copied in its place by hand, and ``make signoff`` went on from fill.
The final stage then stopped on ``[ERROR DPL-0050] No fillers found for
SLVTN``, since SLVT cells need SLVT fillers, which commit fc52e47 adds.

Commit fec380e makes the closure stage route once and stop on a router stop
or on more markers than detailed routing left, so that such a database never
reaches fill. The pin of the stop belongs to a register that the repair did
not change; only its scan enable net was rerouted. Why a new or padded
neighbour left it without access is not found yet. A rerun of the committed
stage (fec380e, 8 threads) on the same detail-routed database repeated the
repair exactly (+16.3 ps, +15.0 ps, 730 cells, 1,565 nets) and stopped on
the same pin 3 minutes into the route, now with the stage's error:

::

    Error: closure.tcl, 159 DRT-1231

So the stop is repeatable and is the next thing to solve, before any
timing figure of a closed database can be read. Commit 96b0899 makes the
stage keep the detail-routed database unchanged when its route stops, and
say so in its summary, which is what signoff-2 did by hand.

3 Tree figures
==============

The figures of the clock tree at each stage are given in the following
table (flow's own timing, SS unless marked).

==============================  ========  ============  ============
Figure                          cts       global route  detail route
==============================  ========  ============  ============
Insertion                       483.0 ps  488.3 ps      461.5 ps
Register spread SS              82.8 ps   132.4 ps      127.6 ps
Register spread FF              61.1 ps   101.8 ps      93.8 ps
Port registers from the mean    +40.0 ps  +42.8 ps      +51.4 ps
Slowest clock pin               84.3 ps   91.0 ps       86.5 ps
Clock buffers                   2,752     2,752         2,752
==============================  ========  ============  ============

The slowest clock pin is the read clock of a segment buffer macro at every
stage, and no register clock pin is slower. Sign-off's clock pin slew at TT
passes (limit 60 ps), against 180 ps in closure-1. The spread still grows by
about 45 ps from the estimate to the router's parasitics, and the port skew
misses by 1.4 ps.

4 Verdict
=========

::

    SIGNOFF FAIL dwm_top (not signed off): 24 passed; failed: routing, record; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults

Routing and record failed only on pending rows that nothing failed under any
more (the completion macro marker is gone); both rows are removed. The open
items are given in the following table, with closure-1 for comparison.

===========================  ====================  ==========================
Item                         closure-1             signoff-2
===========================  ====================  ==========================
Setup WNS, SS                -7.1 ps (2)           -34.2 ps (31), TNS -461 ps
Hold WNS, FF                 -0.1 ps (1)           -2.8 ps (1)
Shift hold                   -9.6 ps               -2.8 ps (same macro input)
Port skew, SS                52.2 ps               51.4 ps
Clock pin slew, TT           180 ps (147 pins)     passes
Slew violations, SS          10 (338 ps)           50 (341 ps)
Router markers               1                     0
Latency spread, SS (own)     148.8 ps              127.6 ps
Decide-cycle slack (own)     6.1 ps                120.3 ps
SLVT share (own)             0%                    1.2%
IR drop                      1.50%                 1.50%
Power                        151.5 mW              153.1 mW
===========================  ====================  ==========================

The worst setup path runs from a lane 1 input register, clocked at 514.7 ps,
through eight XNOR levels to a hash term register clocked at 422.6 ps, so
92 ps of skew act against it. The balance keeps the port registers near
the mean for the port skew limit and lets the hash registers stay early.
Lane 0 has the same logic but not the same skew. The slew violations and
the last hold endpoint are on data nets that the closure repair covers; this
database had none.

Passing: lock, size, placement, structure, grid, crossings, design, equiv,
LVS, parasitics, corners, bench, power, coverage, exceptions, constrained,
sdc, macros, IR, rtl, DRC, mutants (30 of 30 and 19 of 20, survivor 109),
gatesim (22 of 22) and goals (die area 43,115 um2 against 43,200).

5 Not run
=========

Rev B was not built or signed off in this run.
