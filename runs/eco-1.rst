===================================
eco-1: first rev B patch (not met)
===================================

1 Run
=====

``make eco`` (mk/eco_flow.mk, flow/eco.tcl and flow/eco_patch.tcl) ran on
the routed rev A database of closure-1, with the patched RTL of eco/ applied
by ``make eco-sources`` and synthesized with the settings of rev A (about
2.5 minutes). The stage removes the fill, compares the two netlists, copies
the changed logic into the database, joins the three new flops to clock
leaves and scan chains, legalizes only the new cells with one site of
padding while the rest is locked, and routes the touched nets globally.
Detailed routing did not run.

2 Method and result
===================

No tool computes a functional patch here, and the flat netlists of the two
revisions share register names only. The stage simulates both netlists with
random patterns (register, macro and port values as leaves, matched by
name), marks every register whose next state differs, first tries to move
loads of an old net onto a copy of a new one (it found ``hit0``, 5 of 11
loads), and copies the rev B cone of whatever is still wrong.

=====================================  ====================================
Item                                   Result
=====================================  ====================================
Cells added                            463 (3 flops, 460 logic cells)
Cells removed                          69
Cells moved or resized                 0
Own check (scripts/check_eco.tcl)      FAIL: 463 cells against 300; clock
                                       tree, 1,076 pins and 18 macros
                                       unchanged
Check self-test                        limit 0, a moved clock buffer and a
                                       missing database each end in FAIL
Scan flush (tests/scan_shift.sh)       16 passed, 0 failed
Sign-off equivalence                   FAIL: 181 of 8,153 registers differ,
                                       most in u_decide and u_cache
Detailed route, timing, GDS            not run
=====================================  ====================================

The new flops joined these leaves and chains:

=======================  =========================  ==============================
New flop                 Scan position (ahead of)   Clock leaf
=======================  =========================  ==============================
u_apb.ack_rule           u_apb.apb_pready           clknet_1_1__leaf_apb_clk_regs
u_apb.loop_ack_rule      u_apb.loop_dedup_enable    clknet_1_0__leaf_apb_clk_regs
u_cfg.ack_rule           u_cfg.dedup_enable         clknet_leaf_15_clk_regs
=======================  =========================  ==============================

3 Cause
=======

Random simulation does not find every register whose next state changed,
because the rule acts only behind rare conditions. Each new pattern set
marked more endpoints (14, then 56, then 39), and with four pattern sets the
patch grew past 900 cells without settling; the 463-cell patch used one set,
so it is not equivalent. The cone copies are large as well, because the rev B
synthesis maps unchanged logic differently: the cone of ``hit0`` alone cost
about 180 cells against the 60 to 120 gates of the estimate. The first
detailed route was stopped by the system for lack of memory beside another
route of about 27 GB.

4 Next
======

The change splits the decide stage's ``hit`` into a match (window, cache and
victim bookkeeping) and a frame kind gated by the rule. A patch of that size
needs the two rev A nets of ``hit0`` and ``hit1`` found by their function
(for example by a formal compare of candidate nets with the RTL signals), the
loads that become the match moved to them unchanged, and only the rule's
compare and gate added. The stage then needs the decide-cycle repair and its
own detailed route on a machine with the router's memory free.
