========================================
place-2: placement of commit 210663a
========================================

1 Run
=====

``make place`` ran on the RTL of commit 210663a (flat synthesis, floorplan.tcl,
pdn.tcl, place.tcl at 8 threads), followed by ``make early``, ``make check`` and
``make congestion``. Timing is at SS in functional mode with ideal clocks, 5%
OCV, 10% on the macros and the placement parasitics estimate.

2 Floorplan and placement
=========================

The placed figures are given in the following table.

=========================  ===========================
figure                     value
=========================  ===========================
core                       297.22 x 148.77 um
cells (no taps or macros)  67,845 (9,838 um2)
taps and end caps          6,444
utilization                54.9% (24,259 um2)
SLVT share                 0%
scan chains                7 x 1,162 on clk, 172 on apb_clk
setup WNS                  -3,468.3 ps
setup TNS                  -397.4 ns
hold WNS (ideal clocks)    +11.5 ps
global route overflow      377 (216 gcells)
=========================  ===========================

The floorplan check passed on every item. ``signoff run --early`` passed
lock, placement (taps on every row), constrained, exceptions and sdc:

::

    PASS  constrained  19 of 19 items passed, 52 s
    PASS  exceptions   3 of 3 items passed, 52 s
    PASS  sdc          21 of 21 items passed, 53 s
    SIGNOFF PARTIAL dwm_top (not signed off): 5 passed

3 Timing
========

The worst path of each group is given in the following table.

============  ==================================  =================================  ==========
group         start                               end                                slack (ps)
============  ==================================  =================================  ==========
clk           u_link_tx.stage_index[0][6]         u_link_tx.link_tx_data[226]        -3,468.3
macro_write   u_link_rx.error_start[0]            u_cpl.g_macro[1] ce_in             -1,020.6
inputs        rc_req_ready                        u_rc.rc_room                       -188.0
macro_read    u_cache.g_bank[0] macro 0 rd_out    u_cache.u_result fixed_reg[23]     -53.6
outputs       u_lane0.lane_ready                  lane0_ready                        +201.4
crossings     u_cfg.data_frames[10]               u_apb.data_frames_copy[10]         +677.9
apb_clk       u_apb_reset.u_sync                  u_apb.data_frames_copy[19]         +9,320.3
============  ==================================  =================================  ==========

The failing endpoints of each unit are given in the following table.

============  ==========  =========  ========
unit          worst (ps)  endpoints  TNS (ns)
============  ==========  =========  ========
u_link_tx     -3,468      707        -162.2
u_link_rx     -1,260      26         -27.3
u_cpl         -1,021      6          -5.7
u_lane0/1     -1,014      2          -2.0
u_cfg         -343        15         -2.5
u_cache       -335        619        -128.7
u_decide      -321        117        -16.2
u_rc          -188        556        -52.9
============  ==========  =========  ========

The link_tx header CRC is 90 levels of XOR in one cycle. The link_rx
acknowledgment compare, the completion macro enable, lane ready and the cache
result queue are also too deep for 1 ns. These are RTL structure, and
placement cannot recover them. Two link_rx flops (rtl/link_rx.sv line 186) lost
their names in synthesis.

4 Congestion
============

Global routing ended after 50 extra iterations (41 min) with an overflow of
377 (M6 147, M4 131, M2 47, M5 22, M7 17, M3 13) and 1.064 m of wire. Nearly
all of it lies at the foot of the center column (x 100 to 160 um, y 40 to
80 um) and in the south strip next to the lane 1 buffers. The center column
is 43 um wide, and the cache queues, insert engines and decide stage (about
27,000 cells) crowd it.

5 Not checked
=============

Clock tree, hold at FF, routing, IR drop and DRC were not run. The CTS script
was run only on the stand-in.
