==========================================
signoff-1: first whole sign-off of dwm_top
==========================================

1 Run
=====

The globally routed database of run route-2 was detail-routed
(``flow/droute.tcl``, 8 threads, 49 minutes, 64 iterations), filled and
written by ``flow/final.tcl`` (the version that reads ``droute.odb``), and
streamed to GDS by ``scripts/stream_gds.py``. The whole sign-off then ran on
it with ``signoff run signoff/dwm_top.toml -D build=... -j 8 --record``
(signoff 1.6d, 25 minutes), with the configuration and constraints of commit
1f99ef0. No closure stage had run yet.

The router ended with one violation, a metal spacing on M4 between the
obstruction of completion macro 0 and a net of completion macro 1:

::

    violation type: Metal Spacing
        srcs: inst:u_cpl.g_macro\[0\].u_sram.u_macro net:u_cpl.g_macro\[1\].u_sram.rdata\[0\]
        bbox = (282.4540, 104.3040) - (282.4780, 104.3520) on Layer M4

2 Verdict
=========

The tool's last line was:

::

    SIGNOFF FAIL dwm_top (not signed off): 7 passed; failed: gatesim, equiv,
    rtl, placement, macros, grid, antenna, power, ir, drc, lvs, corners,
    parasitics, sdc, constrained, record; open: structure, crossings, routing,
    slack, clocks, electrical, exceptions

Every check in the failed list failed only on its pending row, because the
check itself passed and the row had to go. The checks that are still open
are given in the following table with their figures and causes.

============  ==================================================  ==========================================
check         figure                                              cause, as far as read
============  ==================================================  ==========================================
structure     53 unread inputs                                    APB address bits 1 and 0, write data bits
                                                                  31 to 1, link_rx bits that no message
                                                                  names; listed now under [[allow]]
crossings     u_apb.apb_pready (apb_clk) to scan_out[7] (clk)     func.sdc times every scan port against
                                                                  clk; listed now as a [[crossing]]
routing       1 marker (M4 spacing at 282.47, 104.33 um)          the router's last violation above
slack         setup func SS -61.4 ps (47 endpoints)               lane 1 hash paths, with the capture
                                                                  register 46 ps early
slack         hold func FF -5.4 ps (17 endpoints)                 link transmitter transport registers
slack         setup shift -3,967 ps (174 endpoints)               scan_en against clk bounded by the 1 ns
                                                                  crossing limit into apb_clk; shift.sdc
                                                                  now gives scan_en against both clocks
slack         hold shift -9.6 ps (scan_in[7] to its first SI)     no repair runs with the shift SDC
clocks        port skew 53.6 ps at SS (limit 50), 2 of 970        lane 0 input registers early
clocks        clock pin slew at TT 180 ps (limit 60), 150 pins    leaf nets of the order table, the lane 0
                                                                  hash and result slots routed on M2 and M3
electrical    41 slew violations at SS, worst 347 ps (320)        data nets after routing, no repair
exceptions    2 of 13 without a reason (shift.sdc)                the second crossing bound had no comment
============  ==================================================  ==========================================

3 Figures
=========

The main figures of the run are given in the following table.

======================  ==========================
figure                  value
======================  ==========================
placed cells            60,436
utilization             55.8%
die                     292.46 x 147.42 um (43,115 um2)
wire length             809,690 um
router violations       1
setup WNS func, SS      -61.4 ps
setup WNS func, TT/FF   +149.0 / +213.2 ps
hold WNS func, FF       -5.4 ps
clock latency clk, SS   425 ps (mean), 148 ps skew
power (TT)              151.5 mW, 131.4 mW of it macros
static IR drop          1.50% (10.5 mV)
DRC                     passes (90 of 450 windows)
LVS                     passes (metal traced to cell pins)
======================  ==========================

Equivalence, the gate simulation of all 11 bench runs, coverage, mutants,
IR drop, DRC and LVS passed. The DRC deck ran on a random 90 of the die's
450 windows, and 39,795 markers lie in 16 rules that stock blocks break
too, which the tool does not judge. The IR and power figures rest on the
typical-only SRAM views and the macro power of the specification, so they
are estimates.

4 Next
======

A closure stage on the routed database (``flow/closure.tcl``) repairs on
the extracted parasitics and reroutes what it changed. The project's own
checks on the same database are in ``own-checks``: SLVT 0%, outline and pin
order pass, and the register latency spread of ``clk`` (147.8 ps at SS,
118.6 ps at FF) is over the project's 100 ps bar.
