==============================================
signoff-5: rev A from a clean checkout
==============================================

1 Run
=====

``make signoff`` ran once, without a stop, in a fresh clone of commit
0934480 with build/ linked to an empty folder under /var/cache and 8
threads. It took 2 hours 51 minutes and ended with exit status 0, as listed
in the following table. Rev A's inputs (RTL, constraints, flow scripts and
its sign-off configuration) are the same at the release commit, and the
clone was then moved to it for rev B (runs/eco-3.rst).

========================  ==========  ===========================================
Stage                     Minutes     Result
========================  ==========  ===========================================
synth to place            10
cts                       7
groute, balance           12
route                     8           setup +0.2 ps, hold FF +11.4 ps
droute, extraction        45          0 violations
closure repair            3
closure reroute           41          attempt 1 DRT-1231 on
                                      ``u_decide.push1_crc[17]/D``, attempt 2 clean
polish                    13          hold FF -5.5 -> +9.4 ps, 2 buffers,
                                      4 nets rerouted
final to views            7
signoff run               21          SIGNOFF PASS
own scripts               5           scan 16 of 16, four-state 54 of 54,
                                      own checks 7 of 7
========================  ==========  ===========================================

Every stage gave the figures of signoff-3 and signoff-4, and the 14 figures
that ``--record`` wrote to runs/signoff.csv equal those of signoff-4.

2 Verdict
=========

::

    PASS  slack        36 of 36 items passed, 180 s
    PASS  clocks       16 of 16 items passed, 681 s
    PASS  electrical   13 of 13 items passed, 180 s
    PASS  drc          3 of 3 items passed, 1101 s
    PASS  mutants      2 of 2 items passed, 1207 s
    N/A   lock         there is no ../shared/lock, so nothing was compared
    SIGNOFF PASS dwm_top: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    scan_shift: 16 passed, 0 failed
    four_state: 54 passed, 0 failed
    own checks: 7 passed, 0 failed

The lock check had nothing to compare, because the clone was made in a
folder with no locked limits beside it. The limits file is the same in
every clone, and ``make ci`` runs the lock check in the project's own
checkout.

3 Figures
=========

The main figures are given in the following table.

===========================  ==================================
Item                         Result
===========================  ==================================
Setup WNS, func, SS          +1.1 ps
Hold WNS, func and shift, FF +7.9 ps
Setup WNS, shift, SS         +448.0 ps
Port skew, func, SS          27.6 ps for clk (limit 50 ps)
Port skew, shift, SS         47.8 ps (limit 500 ps)
Clock pin slew, TT           26.6 ps (limit 60 ps)
Static IR drop               1.50% (VSS), 1.43% (VDD)
Power, TT, workload          153.2 mW (131.4 mW in the macros)
Placed cells                 65,115 (54,841 synthesized)
Wire length                  808,686 um, 0 router violations
Latency spread (own)         80.3 ps SS, 64.7 ps FF
Decide-cycle slack (own)     171.9 ps
Region density (own)         40.5% box, 45.5% column
SLVT share (own)             1.3% (844 cells)
===========================  ==================================
