========================================
place-3: placement of commit 746f44f
========================================

1 Run
=====

``make place`` ran on the RTL of commit 746f44f, in which the five long paths
of place-2 were restructured, with the abutting macro backs of
floorplan-backs. ``make early``, ``make check`` and ``make congestion``
followed. Timing is at SS in functional mode with ideal clocks, 5% OCV, 10% on
the macros and the placement parasitics estimate. No timing repair runs before
the clock tree.

2 Result
========

The figures before (place-2) and after are given in the following table.

=========================  ==================  ==================
figure                     place-2             place-3
=========================  ==================  ==================
synthesized cells          64,313              56,054
synthesized area           22,699 um2          21,575 um2
core                       297.22 x 148.77 um  289.87 x 144.99 um
center column              43.0 um             43.2 um
placed cells (no taps)     67,845              56,901 (8,393 um2)
utilization                54.9%               54.3%
SLVT share                 0%                  0%
setup WNS                  -3,468.3 ps         -74.4 ps
setup TNS                  -397.4 ns           -24.1 ns
failing endpoints          2,048               864
hold WNS (ideal clocks)    +11.5 ps            +11.3 ps
GR overflow                377                 0
GR wire length             1.064 m             0.824 m
=========================  ==================  ==================

The floorplan check passed on every item, and ``signoff run --early`` passed
lock, placement, constrained, exceptions and sdc. The scan chains hold 7,721
flops (seven of 1,074 to 1,080 on clk, 172 on apb_clk).

3 Worst paths
=============

The worst path of each group is given in the following table.

============  ======================================  ================================  ==========
group         start                                   end                               slack (ps)
============  ======================================  ================================  ==========
clk           u_cache.clear_active                    u_rc.rc_room                      -74.4
inputs        lane1_valid                             u_lane1.lane_ready                +85.0
macro_read    u_cache.g_bank[0] macro 1 rd_out        u_cache.u_result fixed_reg[20]    +76.7
macro_write   u_cache.u_insert engine 0 select_q[3]   u_cache.g_bank[0] macro 0         +152.3
outputs       u_cpl.record0_data_q[8]                 scan_out[6]                       +214.6
crossings     u_cfg.status_flags[3]                   u_apb.status_copy[3]              +831.3
apb_clk       u_apb_reset.u_sync                      u_apb.status_copy[2]              +9,577.9
============  ======================================  ================================  ==========

The failing endpoints of each unit are given in the following table.

============  ==========  =========  ========
unit          worst (ps)  endpoints  TNS (ns)
============  ==========  =========  ========
u_rc          -74.4       371        -11.52
u_link_tx     -73.2       378        -10.11
u_cache       -58.3       79         -1.64
u_cpl         -49.4       2          -0.08
u_lane0/1     -46.6       2          -0.09
u_link_rx     -46.4       3          -0.05
u_decide      -45.5       29         -0.57
============  ==========  =========  ========

The worst path is the decide stall: the cache clear flag reaches the room
flag of the reference-count queue and the frame queue entries through 18
cells, two of them placement buffers. The misses are now small
enough for timing repair after the tree.

4 Not checked
=============

Clock tree, hold at FF, routing, IR drop and DRC were not run.
