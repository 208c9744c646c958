========================================
cts-1: clock tree of commit c955035
========================================

1 Run
=====

The placed database of commit c955035 (``make place``, 55,042 cells, setup
WNS +18.8 ps with ideal clocks) was copied and taken through ``make cts``
three times. Run cts-0 used ``flow/cts.tcl`` as committed, run cts-1a an
intermediate version of the rework, and run cts-1 the version now in the
repository. Each stage started from the same ``place.odb``.

Figures are from a fresh session on each ``cts.odb``, with the SDC read again
after the tree, propagated clocks, the placement parasitics estimate and clock
wire on M5. Both corners are loaded (SS for setup, FF for hold), with 5% OCV
and 10% on the macros. Latency is the mean of early and late arrival at the
register clock pins, as the port budgets count it, with macros left out.

2 Cause
=======

The tree builder puts the 121 clock gates of ``clk`` on its macro tree and the
494 ungated registers on a second tree behind six delay buffers:

::

    [INFO CTS-0011]  Clock net "clk" for macros has 121 sinks.
    [INFO CTS-0011]  Clock net "clk_regs" for registers has 494 sinks.
    [INFO CTS-0029]  Macro  sinks will be clustered in groups of up to 4 and
                     with maximum cluster diameter of 168.0 um.

Each gated group comes out tight (within about 5 ps), but whole groups land
20 to 40 ps from the mean at SS, because the gates are balanced in clusters of
four up to 168 um apart. Scan chains are stitched by location across these
groups, so many shift paths see that skew directly between QN and SI.

The H-tree stops at 15 sinks a region. East of bank 3 one leaf net of the
register tree spans a whole region, and on M5 it took 90 ps of wire:

::

    13   43.2   18.4   22.2 1299.1 ^ clkbuf_3_7_0_clk_regs/Y (BUFx12f_ASAP7_75t_L)
              301.5   90.5 1389.5 ^ clkbuf_leaf_73_clk_regs/A (BUFx8_ASAP7_75t_L)

This made the reference-count, completion and acknowledgment registers there
up to 97 ps late, among them the port registers behind ``rc_req_ready``. In
cts-0, hold repair then started from 3,423 endpoints and -124.7 ps, and
stopped with RSZ-0064 at -82.9 ps at FF. Its macro clocks were placed against
the mean before repair, and two cache macros ended 32 ps ahead of it at FF.

3 Fix
=====

``flow/cts.tcl`` now adds three steps between the tree and the repair:

1. A tree net whose wire exceeds 30 ps at SS gets a buffer for each 30 um bin
   of its far loads (two nets, 12 buffers).
2. The latency is balanced in up to six rounds. A unit is a clock gate with
   its group, an ungated leaf buffer, or a register on a trunk net. A unit
   more than 8 ps early at SS gets a ``BUFx2`` in front, and a gate or leaf
   more than 18 ps late is hung one level higher, once.
3. Each macro gets a ``BUFx6f`` at its pins, fed from the nearest tree net
   that is expected to arrive at least 45 ps ahead of the register mean at
   FF. After legalization the lead is measured against the new mean, and a
   macro under 40 ps moves one level up.

The SDC is then read again with ``::clock_tree_built`` set, and setup (10 ps
margin) and hold (5 ps margin, both corners) are repaired with the scan enable
free, so that shift paths are repaired too.

4 Result
========

The figures of the three runs are given in the following table. Skew is the
spread of register latency (maximum less minimum).

=================================  ================  ================  ================
figure                             cts-0             cts-1a            cts-1
=================================  ================  ================  ================
balance limits (early, late)       none              12 ps, 25 ps      8 ps, 18 ps
register units balanced            no                no                yes
hold margin                        5 ps              10 ps             5 ps
latency SS, mean (min to max)      404 (358 to 483)  401 (355 to 448)  410 (379 to 447)
latency FF, mean (min to max)      231 (202 to 314)  230 (199 to 267)  235 (212 to 266)
skew SS / FF                       125 / 112 ps      93 / 67 ps        69 / 54 ps
port registers from mean, SS       +79.1 ps          -46.0 ps          +32.2 ps
port registers from mean, FF       +82.7 ps          +34.5 ps          +29.5 ps
port registers over 30 ps, SS/FF   51 / 15           10 / 8            8 / 0
macro lead at FF                   32.0 to 95.1 ps   41.2 to 54.1 ps   43.3 to 53.3 ps
hold endpoints before repair       3,423             4,564             4,089
hold buffers (RSZ-0032)            1,713             5,125             2,291
hold buffer instances              7,144             8,464             6,781
setup WNS SS                       +13.6 ps          +12.7 ps          +7.0 ps
hold WNS SS                        -48.0 ps          +15.0 ps          +5.1 ps
hold WNS FF                        -82.9 ps          -0.6 ps           +4.4 ps
hold TNS FF                        -1,997 ps         -1.5 ps           0
cells (no taps or macros)          64,076            65,465            64,277
=================================  ================  ================  ================

Setup TNS is zero in every run, and setup at FF is +214 ps or more. The
``apb_clk`` tree is unchanged (96 ps at FF, within 3 ps). The run's own
summary gives +13.9 ps of setup at SS, in the session that repaired it.

Note that RSZ-0032 counts repairs and not cells. Of the 6,781 hold buffers of
cts-1, 3,290 drive an SI pin and 2,169 drive another hold buffer, so about
four fifths serve scan shift. OpenSTA times the SI hold check with the scan
enable held at 0 too, so these paths count in functional mode as well.

5 Open items
============

The worst port register is 32.2 ps late at SS (``u_rc.rc_req_op[1]``), over
the 30 ps limit, with eight registers of that east group. It is within limit
at FF. The balance had not settled after six rounds (24 units still moved),
and it raised the mean by 18 ps at SS.

Stitching the chains within clock groups after the tree should remove most
of the shift hold buffers. The chains are made by the placement stage, so that change
belongs there.

A run with the limits of cts-1 but without register units was lost, because
``flow/cts.tcl`` was edited while it ran and OpenROAD reads the script as it
goes. Scripts must not be edited while a stage is running.

6 Not checked
=============

Clock slew at the typical corner (limit 60 ps) was not measured, since only SS
and FF are loaded. Skew and latency are from the placement estimate, and
routed clocks were not extracted. Sign-off timing, detailed routing, IR drop
and DRC were not run.
