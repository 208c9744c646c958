=====================================================
eco-3: rev B on the signed-off rev A database
=====================================================

1 Run
=====

``make signoff-revb`` ran at commit 6994152 in the clone and build folder
of signoff-5, right after that run had built and signed off rev A
(runs/signoff-5.rst). It patched rev A's final database, routed the patch,
streamed the GDS, wrote rev B's views and ran the sign-off command on
``signoff/dwm_top_revb.toml``, the scan flush, the four-state test on the
patched RTL, the own target checks, the ECO's own cell check and its timing
report, in 89 minutes. The sign-off command ended with record in ERROR,
because runs/signoff.csv had no rows for rev B. Commit 2c98e02 adds
``--record`` to rev B's run, as rev A's has, and ``make signoff-revb`` ran
once more in the same folder. It found the database, GDS and views up to
date and ran the sign-off command and the scripts again in 37 minutes.

========================  ==========  ===========================================
Stage                     Minutes     Result
========================  ==========  ===========================================
patched RTL, synthesis    2
patch, proofs, placement  12          132 cells added, 50 rule loads
detailed route            34          first attempt, 0 router markers
GDS and views             5
signoff run               29          SIGNOFF FAIL (record; slack open)
own scripts               7           scan 16 of 16, four-state 53 of 54,
                                      own checks 6 of 7, ECO check passes
second run                37          SIGNOFF OPEN (slack listed), scripts
                                      as in the first run
========================  ==========  ===========================================

Against eco-2, the stage writes the patched netlist before any buffer is
added (``eco/patched.v``), and rev B's configuration names it as the
synthesized netlist. Equivalence then compares the routed ECO with the
netlist that it patched, whose lane hashes keep the mapping that rev A
proved, and the rtl check compares the routed ECO with the patched RTL.
The stage also repairs hold on the new paths with a 2 ps margin before the
global route.

2 Changes to the database
=========================

The patch is the one of eco-2, found again on this database. Rev A's hit
flags equal rev B's match on all 512 inputs of the flag region, and five
counterexamples of the SAT proof took the rule to 50 loads. The cell
counts are given in the following table (reports/eco_cells.rpt of the run,
and the picture in doc/eco_region.png).

=======================================  ==========================================
Item                                     Result
=======================================  ==========================================
Cells added                              132: 3 flops (SDFHx1), 75 majority cells
                                         of the compares, 50 other gates and
                                         4 hold buffers
Cells removed                            8 rev A gates and buffers left unread
Cells moved or resized                   0
Pins rewired                             52 (50 rule loads, 2 read data inputs)
Nets rerouted (sign-off figure)          305
Own proof, patched cones                 282 endpoints proved equal
Own check (scripts/check_eco.tcl)        PASS: 132 added and 0 moved (limit 300),
                                         clock tree (3,724 cells), 1,076 pins and
                                         18 macros unchanged
New flops                                ``u_cfg.ack_rule`` ahead of
                                         ``u_cfg.dedup_enable`` (clk leaf 19,
                                         chain 6), ``u_apb.loop_ack_rule`` and
                                         ``u_apb.ack_rule`` (apb_clk, chain 7)
=======================================  ==========================================

3 Verdict
=========

The first sign-off run of rev B gave the following lines.

::

    PASS  equiv        6 of 6 items passed, 86 s
    PASS  frozen       7 of 7 items passed, 187 s
    PASS  rtl          7 of 7 items passed, 1326 s
    PASS  drc          3 of 3 items passed, 1615 s
    PASS  gatesim      24 of 24 items passed, 1696 s
    PASS  mutants      2 of 2 items passed, 1752 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for dwm_top-revb: run once with --record, and commit it
    SIGNOFF FAIL dwm_top-revb (not signed off): 27 passed; failed: record; open: slack; not applicable: lock, antenna, rebuilt, levels, faults
    scan_shift: 16 passed, 0 failed
    four_state: 53 passed, 1 failed
    own checks: 6 passed, 1 failed

The second run gave the following lines.

::

    PASS  equiv        6 of 6 items passed, 77 s
    PASS  frozen       7 of 7 items passed, 182 s
    PASS  bench        16 of 16 items passed, 642 s
    PASS  rtl          7 of 7 items passed, 1359 s
    PASS  drc          3 of 3 items passed, 1742 s
    PASS  gatesim      24 of 24 items passed, 1766 s
    PASS  mutants      2 of 2 items passed, 1860 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN dwm_top-revb (not signed off): 27 passed; open: slack; not applicable: lock, antenna, rebuilt, levels, faults, record
    scan_shift: 16 passed, 0 failed
    four_state: 53 passed, 1 failed
    own checks: 6 passed, 1 failed
    eco check: PASS, 0 failed

Frozen passes with the three new flops (clock tree) and the eight removed
cells (placement) excepted, and ``listed`` confirms that every excepted
name matches a change. The rtl check rests 265 of 27,203 compare points
in the lane hashes on random cycles, as rev A's does (258 points). Rev B's
bench, with ACK_RULE at its reset value in most runs, passes 16 of 16,
and its figures are given in the following table.

===================================  =============
Figure                               Rev B
===================================  =============
Sustained ingest, 60% hits           100%
Short reuse run, hits converted      25%
Short reuse run, ingest              83%
Lines and branches covered           99.2%, 98.5%
Mutants, all and control             28 of 30, 19 of 20
===================================  =============

The mutant draw of rev B left two survivors in rev A logic, 25
(``barrier_q[1]`` of the insert stage inverted) and 26 (bit 3 of a head
key stuck at 1 in the same-set compare). Neither got a better test in this
run.

The four-state test fails one count on rev B: it expects rev A's three
reference completions and sees two, with six data frames for five. That is
what the rule gives, with ACK_RULE at its reset value, for a hit on a frame
that the test's partner model has not yet acknowledged, but the trace was
not inspected. The test's expectation is rev A's, and it has not been given
rev B's. Its other 53 checks pass.

4 Decide cycle
==============

The decide cycle was timed on extracted parasitics before and after the
patch (reports/eco_timing.rpt of the run), as given in the following
table.

=============================  =============  ===================================
Slow corner unless noted       Rev A          Rev B
=============================  =============  ===================================
Decide cycle, setup (own)      +171.9 ps      -1,511.3 ps (result slot register
                                              to ``u_decide.seq_plus2[0]``)
Setup WNS, func (sign-off)     +1.1 ps        -1,582.5 ps, 187 of 18,241
                                              endpoints
Setup WNS, func, TT and FF     +150.2,        -800.8 ps and -366.7 ps
                               +211.5 ps
Hold WNS, FF (sign-off)        +7.9 ps        +7.9 ps
Shift setup, SS                +448.0 ps      +446.7 ps
=============================  =============  ===================================

The miss is set by where the stored sequence number is read, not by the
compare alone. The following arrival times at SS were read on the placed
patch of the signoff-4 database, timed with rev A's extracted parasitics
(the new nets without parasitics), on the path to the clock gate enable of
``u_seq_gate``.

===========================================  =============
Point on the path                            Arrival
===========================================  =============
Launch clock at the result queue's slot      497 ps
register
Head slot select out (stored number)         902 ps
Window payload select out                    1,134 ps
Ripple compare out (16 majority cells)       1,836 ps
Rule into rev A's decide logic               1,996 ps
Clock gate enable                            2,352 ps
Required at the enable                       1,289 ps
===========================================  =============

Rev A's decide logic takes 356 ps from the rule's entry to the enable, so
the rule must enter it by about 0.93 ns, and the rule's own gates leave the
compare until about 0.77 ns. The head's stored number leaves the slot
select only at 0.90 ns, because rev A registers the head's flags for each
of the three next-head choices but reads the payload through the slot
select in the decide cycle. A compare of no delay would still miss. The
plan expected the compare to start from a registered cache payload, beside
the window compare, with one gate in series.

Meeting the cycle needs the rule's unacknowledged flag registered with the
other head flags. That takes a compare of each head's stored number for
each of the three choices, against the next cycle's acknowledgment and
sequence number, or the same for each of the eight queue slots: 12 to 32
compares of 16 bits, with their selects. That is well beyond the 300
cells that the ECO may add, and it changes rev A's result queue. Rev B is
therefore not signed off, and signoff/pending lists its functional setup.

5 Not run and open
==================

Rev B's functional setup misses at every corner, and the own decide-cycle
check fails with it. The four-state test has no rev B expectation, and
mutants 25 and 26 of rev B's draw have no better test. The patch was not
simulated at gate level beyond the sign-off command's gatesim (24 of 24).
