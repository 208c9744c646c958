=====================================================
cts-2: scan order by clock leaf and smaller clusters
=====================================================

1 Run
=====

The placed database of run place-5 (commit 1a1666b RTL, flow of c955035)
went through ``make cts`` at commit 309a0eb, at 8 threads. Two changes
follow from run cts-1 and route-1.

* The chains are stitched again after the tree (``flow/scan_order.tcl``).
  The flops of each leaf net follow each other, the leaves are walked by
  location in 5 um bands, and the clk flops are cut into seven equal chains,
  never between the two stages of a synchronizer.
* The tree builder's register clusters are held to 16 sinks and 30 um (it
  chose 20 sinks and 50 um before), and its gate clusters to 4 gates and
  80 um (168 um before). In route-1 a 13-load leaf net took 103 ps at FF
  once routed, against 26 ps on the estimate.

2 Result
========

The figures are from the stage's own session, on the placement estimate
with clock wire on M5, and are given in the following table.

================================  ==================  ==================
figure                            cts-1               cts-2
================================  ==================  ==================
hold endpoints before repair      4,089               856
hold buffer instances             6,781               2,489
hold buffers that drive SI        3,290               155
cells (no taps or macros)         64,277              59,271
latency SS, mean (min to max)     410 (379 to 447)    414 (363 to 459)
latency FF, mean (min to max)     235 (212 to 266)    237 (211 to 274)
macro lead at FF                  43.3 to 53.3 ps     44.3 to 61.4 ps
port registers from mean, SS      +32.2 ps            -51.1 ps
setup WNS SS                      +7.0 ps             +14.6 ps
hold WNS SS / FF                  +5.1 / +4.4 ps      +8.5 / +5.1 ps
================================  ==================  ==================

``tests/scan_shift.sh`` traced the new chains on the database: 8 chains, 0
broken, 0 scan flops on no chain (7 chains of 1,134 to 1,140 flops on clk,
172 on apb_clk), and the flush passed.

3 Open items
============

The latency balance still moved 10 units in its sixth round, and a lane 0
port register (``u_lane0.in_data_q[49]``) is 51 ps early at SS, over the
30 ps allowed for port registers. A fresh session on the same database
with the platform's clock wire model (51 ohm/um) in place of M5 reads a
wider spread (393 to 508 ps at SS) and -10.9 ps of setup, so the balance
depends on the wire model. The next step balances the tree again on the
global-route parasitics.
