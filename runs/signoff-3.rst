===============================================
signoff-3: make signoff from a clean checkout
===============================================

1 Run
=====

``make signoff`` ran once, without a stop, in a fresh clone of commit
37c7505 with build/ linked to an empty folder under /var/cache and 8
threads. It took 2 hours 44 minutes, as listed in the following table.

========================  ==========  ===========================================
Stage                     Minutes     Result
========================  ==========  ===========================================
synth to place            12          setup -9.8 ps with the decide target
cts                       7           as signoff-2, to the figure
groute, balance           12          spread 125.5 -> 85.7 ps SS, port +20.6 ps
route                     8           setup +0.2 ps, hold FF +11.4 ps
droute, extraction        44          0 violations
closure repair            3           setup -24.5 -> +25.1 ps, hold -3.8 -> +15.0 ps
closure reroute           41          attempt 1 DRT-1231 on
                                      ``u_decide.push1_crc[17]/D``, attempt 2 clean
final to views            8           setup +1.1 ps, hold FF -5.5 ps (1 endpoint)
signoff run               23          SIGNOFF FAIL, slack only
own scripts               6           scan 14 of 16, four-state 54 of 54,
                                      own checks 7 of 7
========================  ==========  ===========================================

Every stage up to the route repeated the figures of the separate runs of
balance-1 (gr2) exactly, so the flow is repeatable at 8 threads.

2 Verdict
=========

::

    FAIL  slack        34 of 36 items passed, 214 s
            fail hold/func/FF: -0.005455 ns (at least 0), u_lane0.u_hash.fp_crc[7]$_DFF_P_/QN to u_lane0.u_hash.fp_term_q[45]$_DFF_P_/SI; 1 of 18231 endpoints miss, by 0.005455 ns in all
            fail hold/shift/FF: -0.005455 ns (at least 0), u_lane0.u_hash.fp_crc[7]$_DFF_P_/QN to u_lane0.u_hash.fp_term_q[45]$_DFF_P_/SI; 1 of 26500 endpoints miss, by 0.005455 ns in all
    SIGNOFF FAIL dwm_top (not signed off): 27 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

The items that were open after signoff-2 are given in the following table.

===========================  ====================  ==========================
Item                         signoff-2             signoff-3
===========================  ====================  ==========================
Setup WNS, SS                -34.2 ps (31)         +1.1 ps
Hold WNS, FF                 -2.8 ps (1)           -5.5 ps (1, scan path)
Port skew (sign-off)         51.4 ps               47.8 ps
Clock pin slew, TT           passes                26.6 ps, passes
Electrical                   50 slew violations    passes
Latency spread SS/FF (own)   127.6 / 93.8 ps       80.3 / 64.7 ps
Decide-cycle slack (own)     120.3 ps              171.9 ps
SLVT share (own)             1.2%                  1.3%
Decide region density        40.2% / 45.4%         40.5% / 45.5%
IR drop                      1.50%                 1.50%
Power                        153.1 mW              153.2 mW
Router markers               0                     0
===========================  ====================  ==========================

Passing besides: lock, size, placement, structure, grid, crossings, design,
equiv, electrical, parasitics, corners, lvs, coverage, power, bench, macros,
routing, clocks, exceptions, constrained, sdc, gatesim, ir, rtl, drc,
mutants and goals.

3 The hold endpoint
===================

The closure repair left +15.0 ps of hold. After the reroute the path from
``fp_crc[7]`` to the scan input of ``fp_term_q[45]`` had -5.5 ps, with the
capture clock 52 ps later than the launch clock. No clock cell was resized
or added by the repair, but the router reroutes clock wires near the
changed cells, which moves arrivals by some ps. The polish stage
(commit fa05158) repairs hold once more on the extracted closure database
with few buffers, so that its reroute stays local.

4 Scan flush
============

::

    chain 6: clk      1134 flops,  1134 inversions, walking one after 1133, 6 walking and 592 random mismatches
    scan_shift: 14 passed, 2 failed

The chains were extracted without a break. The platform's flop models are
zero-delay primitives, and after the leaf balance some chain neighbours are
clocked through different numbers of tree buffers, so in simulation a flop
could take its neighbour's new value in the same time step. The racing pair
is not the failing hold endpoint, whose two clock paths have the same depth.
The shim of ``tests/cases/scan_chains.tcl`` now delays flop and latch
outputs by 1 ps: 16 of 16 pass on the polish database, and the same flush
with one scan input of chain 7 tied low fails (chain 7, 14 of 16).
