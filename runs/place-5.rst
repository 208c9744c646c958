===========================================
place-5: placement after the second round
===========================================

1 Run
=====

Commit 1a1666b went through ``make place`` at 8 threads into its own build
folder, then ``make early``, ``make check`` and ``make image`` on the placed
database. The RTL is the result of the two rounds of restructuring recorded in
rtl_restructuring.rst, and the same database had been placed once before from
the uncommitted tree with the same figures, so the run repeats exactly.

2 Result
========

The netlist holds 54,859 cells (21,620 um2 with the macros). The outline came
out at 292.46 x 147.42 um (core 290.30 x 145.26 um at 52%). The placed
figures are given in the following table, at SS in functional mode with the
placement parasitics estimate and ideal clocks.

======================  =======================================
figure                  value
======================  =======================================
cells (no taps)         55,042
utilization             54.1%
SLVT share              0%
setup WNS / TNS         +18.8 ps / 0
hold WNS (ideal)        +11.4 ps
scan chains             7 x 1,139 or 1,140 flops on clk, 172 on apb_clk
======================  =======================================

The worst slack of each path group is given in the following table.

===========  ===================================================  ==========
group        worst path                                           slack (ps)
===========  ===================================================  ==========
clk          result queue head slot to head_window_hit            +18.8
inputs       rc_req_ready to rc_room                              +25.6
macro_read   cache bank 0 macro to result queue slot              +51.7
macro_write  insert select to cache bank 0 macro                  +173.7
outputs      completion unit to scan_out (functional mode)        +211.7
===========  ===================================================  ==========

``signoff run --early`` passed lock, placement (taps), constrained,
exceptions and sdc (45,503 timed endpoints, 13 exceptions), and the
floorplan check passed every item. doc/floorplan.png is this database.

3 Not checked
=============

The margin is small (about 20 ps of run-to-run spread was seen on a one-line
change), and it rests on the placement estimate with ideal clocks. The clock
tree, hold at FF, shift mode timing, global and detailed routing were not run
on this commit.
