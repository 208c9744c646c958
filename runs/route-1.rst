==========================================
route-1: global routing of commit c955035
==========================================

1 Run
=====

``make route`` took the clock tree database of run cts-1 through global
routing on M2 to M7, with the layer adjustment of 0.25 that placement uses.
Timing was then read on the global-route parasitics, with the SDC read again
after the tree, both corners loaded and propagated clocks. No repair ran
after routing, and detailed routing was not started.

2 Router setup
==============

The first attempt ran pin access and 30 overflow iterations. On the cts-1a
database the router finished its 30 iterations after about 15 minutes, then
dropped the non-default rule of a congested root net of the tree (GRT-0273)
and started all its iterations again, as it does once for each such net. Both
attempts were stopped. ``flow/route.tcl`` now takes the non-default rules off
before routing, skips pin access, and runs 20 iterations, which took 9 min
51 s.

3 Result
========

The figures at the end of the clock tree stage and after global routing are
given in the following table.

=====================  =========================  ==========================
figure                 cts-1 (placement estimate)  route-1 (global route)
=====================  =========================  ==========================
setup WNS SS           +7.0 ps                    -285.7 ps
setup TNS SS           0                          -31,547 ps
hold WNS SS            +5.1 ps                    -122.8 ps
hold WNS FF            +4.4 ps                    -136.0 ps
hold TNS FF            0                          -9,027 ps
max slew violations    not reported               810
max cap violations     not reported               1
overflow               none                       51 (M4 25, M6 11)
wire length            0.603 m (HPWL)             0.932 m
=====================  =========================  ==========================

The overflow is spread over single global cells (at most 2 tracks on any
layer), and the router asks for a smaller layer adjustment (GRT-0704).

4 Worst paths
=============

The worst setup path writes the cache, and its last stage drives the macro pin
through a long route (``_75196_``, 367 ps):

::

    474.2  474.2   clock network delay (propagated)
    367.3 1547.6 v _75196_/Y (OA211x2_ASAP7_75t_R)
     12.1 1559.7 v u_cache.g_bank[0].u_bank.g_macro[0].u_sram.u_macro/wd_in[89]
    320.5 1320.5   clock network delay (propagated)
   -285.7   slack (VIOLATED)

The worst hold path is a shift path in the cache order table, where the
capturing flop is clocked 183 ps after the launching one at FF:

::

    220.7  220.7   clock network delay (propagated)
    404.1  404.1   clock network delay (propagated)
   -136.0   slack (VIOLATED)

A second session that repeated the routing and read the clock path gave the
cause. The order table's gated groups hang their registers directly on a
level-2 net of 13 loads, which the estimate put at 26 ps of wire (under the
30 ps split limit). Routed, it takes 103 ps at FF, with 309 ps of slew at the
clock pin:

::

    13   46.5   16.7   75.3  301.1 ^ clkbuf_2_3_0_u_cache.u_order.g_entry[0].entry_clk/Y
               309.0  103.0  404.1 ^ u_cache.u_order.g_entry[0].data_q[23]$_DFF_P_/CLK

On global-route parasitics the register latency of ``clk`` is 439 ps at SS
(405 to 568) and 255 ps at FF (224 to 379), against 410 and 235 ps on the
placement estimate. Most registers are 15 to 40 ps later, and the tail of
about 100 ps comes from such wide leaf nets. The 810 slew violations are data
nets (up to 719 ps against a limit of 320 ps), among them the decide table
inputs.

5 Open items
============

The tree is not ready for detailed routing. Three steps are needed first:

1. Split every clock net whose loads span more than about 30 um, not only
   those over 30 ps on the estimate, and repeat the latency balance on
   global-route parasitics.
2. Run repair_design and repair_timing on global-route parasitics, with
   incremental routing, for the 810 slew violations and the setup misses.
3. Repair hold at FF once the clock is stable.

6 Not checked
=============

A session that read the guides back (``read_guides``, then the global-route
estimate) gave a clock of 139 ps mean at FF and much smaller misses. It
disagrees with the routing session, which the repeated routing confirmed, so
it is not used. Port-register spread and macro lead were not measured on
global-route parasitics. Detailed routing, extraction, sign-off timing, IR
drop and DRC were not run.
