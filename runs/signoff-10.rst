==============================================================
signoff-10: rev B on signoff-9's rev A database
==============================================================

1 Cause
=======

In signoff-9 rev B's decide cycle came out about 140 ps worse than on
signoff-8's rev A database, and the threshold swap after the route gave
401 rev A cells their SL variant to recover 96 ps, which put the own ECO
count at 801. The worst paths of signoff-9's ECO database after global
route were read with the location of every stage. Rev A's decide logic on
this placement spreads over 200 um of the die's 292 um.

================================  ======================  ==============
Group                             x (um)                  y (um)
================================  ======================  ==============
``u_decide.ack_seq_q``            265 to 279              67 to 74
Result slots' stored numbers      111 to 188 (mean 144)   69 to 110
``u_decide.next_seq``             229 to 242              72 to 76
Window pointers                   76 to 85                107 to 110
ECO cells                         121 to 265 (mean 186)   59 to 145
================================  ======================  ==============

The rule's path runs from ``ack_seq_q`` 130 um west to the slot compares,
back east to the selects at the set point, which sat beside rev A's flag
region near x = 240 um, and then through rev A's own logic to the window
pointers and the insert state near x = 80 um. The compare itself is the
instanced seven-gate structure of eco-4 and is not longer than before.

::

     579.6 u_decide.ack_seq_q[6]$_DFF_P_/QN      (278.0, 68.8)
     686.8 eco_cell_558/B                        (187.9, 70.7)
    1045.5 eco_cell_406/Y  (flag of head 0)      (228.3, 87.5)
    1124.5 eco_cell_625/Y  (select)              (243.0, 90.5)
    1225.1 _81865_/A       (rev A)               (143.6, 91.5)
    1550.9 u_decide.g_pointer[3].pointer_q[0]$_SDFF_PP0_/D   slack -117.2 ps

Of the 144 endpoints below 0 ps after global route, 120 start at
``ack_seq_q``, 14 at the slots' stored numbers and 10 at
``u_cfg.dedup_enable``, whose moved loads sit beside rev A's flag region
as well.

2 Changes
=========

The threshold swap of rev A cells (``flow/eco_vt.tcl``) now takes the
slowest rev A stage of the worst path through a new cell, one swap at a
time, and stops where added, moved and resized cells reach
``ECO_VT_COUNT`` (460). The slew step runs before it, so that its swaps
count first. On signoff-9's routed ECO database this gave the following
(own extraction, SS).

====================================  ==============  ===============
Swap of rev A cells                   Cells           Setup WNS
====================================  ==============  ===============
none (after the new cells' swap)      0               -174.0 ps
per round, slowest stage per path     401             -78.1 ps
(signoff-9)
per round, cut at the count           60              -146.2 ps
worst path first, one at a time       60              -83.7 ps
====================================  ==============  ===============

The ECO's stages in mk/eco_flow.mk now rerun when the content of their
inputs changes, rev A's final database included, as rev A's stages do
(944f37f). Before, a fresh checkout over an existing build folder redid
the whole ECO by date, and a changed rev A database did not redo it.

Three changes to the patch were judged at global route on signoff-9's
rev A database, each in a folder of its own, before any was routed.

==============================  ==========  ==========  ======  ====================
Change                          Decide      Setup WNS   Cells   Result
                                cycle       (all)       added
==============================  ==========  ==========  ======  ====================
signoff-9 (compares at the      -117.2 ps   -157.8 ps   400
slot registers)
compares at the mean of the     -91.5 ps    -155.8 ps   538     rejected: 220 repair
``ack_seq_q`` registers                                         buffers on the 64
                                                                stored bits
set point 1,100 ps in place     -124.0 ps   -177.6 ps   598     rejected
of 1,000 ps (with the compares
at ``ack_seq_q``)
a new cell that drives only     -107.4 ps   -140.3 ps   409     routed as signoff-11
rev A cells at the mean of its
loads (c2d3b5d)
==============================  ==========  ==========  ======  ====================

The second and third rows ran from a scratch copy of ``flow/eco.tcl``
that was not committed. The last row places 18 cells, most of them the
selects at the set point, at their rev A loads.

3 signoff-10
============

``make signoff-revb`` ran at 7927317 in a fresh clone, with build/ linked
to a copy of signoff-9's build folder, from 05:10. The ECO's patch and
route were taken over from signoff-9: their scripts, patches, RTL and
rev A database are the same by content at bb33f81 and 7927317, and the
content sums of 944f37f, which did not exist in signoff-9's folder, were
made first and the outputs of those stages touched after them. Make then
ran the threshold swap, the GDS, the views, the sign-off run and the own scripts.
Rev A was not rerun; its stage sums were unchanged.

::

    eco_vt: slew       setup SS WNS  -174.0 ps TNS   -8759.6 ps, hold SS   17.9 ps, hold FF    8.3 ps, decide -113.2 ps ...
    eco_vt: 59 rev A cells may be swapped within a count of 460
    eco_vt: rev A cells setup SS WNS   -83.7 ps TNS   -6336.0 ps, hold SS   17.9 ps, hold FF    8.3 ps, decide -83.6 ps ...
    eco_vt: 66 cells swapped to SL (60 of rev A), 0 taken back
    OPEN  slack        35 of 36 items passed, 218 s
            fail setup/func/SS: -0.083675 ns (at least 0), u_cache.u_result.g_slot[3].fixed_reg[8]$_DFF_P_/QN to u_cache.in_flight[2]$_SDFF_PP0_/D; 132 of 18239 endpoints miss, by 6.336 ns in all
    OPEN  goals        2 of 3 items passed, 0 s
    SIGNOFF OPEN dwm_top-revb (not signed off): 27 passed; open: slack, goals; not applicable: antenna, rebuilt, levels, faults, record
    scan_shift: 16 passed, 0 failed
    four_state: 55 passed, 0 failed
    FAIL decide_slack   slow setup -83.6 ps from u_cache.u_result.g_slot[3].fixed_reg[8]$_DFF_P_/QN to u_decide.u_credit.has_q[3]$_SDFF_PP0_/D, worst of 647 cells, limit 0 ps
    own checks: 6 passed, 1 failed
    FAIL size         460 counted: 400 added, 0 moved, 60 resized (limit 300), 14 removed, fill left out

The worst path now starts at bit 8 of slot 3's stored number, which is
launched at 644.7 ps, and crosses from the compare (x = 150 to 182 um) to
the select near x = 236 um and back to rev A's cells at x = 84 to 144 um.

4 signoff-11
============

``make signoff-revb`` ran at c2d3b5d in a second fresh clone, with build/
linked to another copy of signoff-9's build folder and the ECO's synthesis
sum of signoff-10. The patch changed by content, so make ran it from
05:19 (4 threads, beside signoff-10's sign-off run), then the detailed
route from 05:55 to 06:42 (0 router markers), the extraction, the
threshold swap, the GDS, the views, the sign-off run from 06:55 and the
own scripts. The route waited for signoff-10's sign-off run to end, for
memory.

::

    eco: 96 cells placed at the slot registers
    eco: 18 cells placed at their rev A loads
    eco: setup repair added 91 buffers
    eco: after global route, decide cycle -107.4 ps from u_decide.ack_seq_q[6]$_DFF_P_/QN to u_decide.g_pointer[3].pointer_q[0]$_SDFF_PP0_/D
    eco: 409 cells added, 0 moved, 0 resized, 14 removed
    eco_vt: routed     setup SS WNS  -164.1 ps TNS   -7155.6 ps, hold SS   17.5 ps, hold FF    6.7 ps, decide -109.5 ps ...
    eco_vt: new cells  setup SS WNS  -156.3 ps TNS   -5301.2 ps, hold SS   17.5 ps, hold FF    6.7 ps, decide -93.3 ps ...
    eco_vt: 50 rev A cells may be swapped within a count of 460
    eco_vt: rev A cells setup SS WNS   -60.1 ps TNS   -3065.7 ps, hold SS   17.5 ps, hold FF    6.7 ps, decide -58.4 ps ...
    eco_vt: 68 cells swapped to SL (51 of rev A), 0 taken back
    OPEN  slack        35 of 36 items passed, 334 s
            fail setup/func/SS: -0.060114 ns (at least 0), u_decide.ack_seq_q[6]$_DFF_P_/QN to u_cache.u_insert.decide_ticket[0]$_SDFF_PP0_/D; 103 of 18239 endpoints miss, by 3.066 ns in all
    OPEN  goals        2 of 3 items passed, 0 s
    SIGNOFF OPEN dwm_top-revb (not signed off): 27 passed; open: slack, goals; not applicable: antenna, rebuilt, levels, faults, record
    scan_shift: 16 passed, 0 failed
    four_state: 55 passed, 0 failed
    FAIL decide_slack   slow setup -58.4 ps from u_decide.ack_seq_q[6]$_DFF_P_/QN to u_decide.g_pointer[1].pointer_q[1]$_SDFF_PP0_/D, worst of 647 cells, limit 0 ps
    own checks: 6 passed, 1 failed
    FAIL size         460 counted: 409 added, 0 moved, 51 resized (limit 300), 14 removed, fill left out

The removed rev A cells are the same fourteen as in signoff-9, so the
frozen check's exceptions held. The route itself cost 24 ps against the
global-route judgement (-140.3 to -164.1 ps), against 16 ps in signoff-9.

5 Figures
=========

Rev B's figures in the three runs on signoff-9's rev A database are
given in the following table. signoff-11 is rev B's run of record.

===========================  ==================  ==================  ==================
Item                         signoff-9           signoff-10          signoff-11
===========================  ==================  ==================  ==================
Commit                       bb33f81, 3e8a95c    7927317             c2d3b5d
Decide cycle, global route   -117.2 ps           (signoff-9's)       -107.4 ps
Setup WNS, SS, routed        -174.0 ps           (signoff-9's)       -164.1 ps
Setup WNS, func, SS          -78.1 ps            -83.7 ps            -60.1 ps
Endpoints below 0, TNS       65, -1.72 ns        132, -6.34 ns       103, -3.07 ns
Setup WNS, func, TT / FF     +133.5 / +202.9 ps  +133.5 / +202.9 ps  +133.5 / +202.9 ps
Hold WNS, FF / SS            +8.3 / +17.9 ps     +8.3 / +17.9 ps     +6.7 / +17.5 ps
Setup WNS, shift, SS         +426.2 ps           +426.2 ps           +423.0 ps
Slew, SS                     319.0 ps            319.0 ps            319.0 ps (limit 320)
Port skew, func, SS          37.9 ps             37.9 ps             37.6 ps
Power, TT, workload          154.3 mW            154.3 mW            154.3 mW
Placed cells                 66,802              66,802              66,811
Cells added (repair)         400 (82)            400 (82)            409 (91)
Rev A cells resized          401                 60                  51
Own ECO count                801                 460                 460
SLVT share (own)             2.28%               1.77%               1.74%
Decide-cycle slack (own)     -78.1 ps            -83.6 ps            -58.4 ps
Mutants                      29 of 30, 20 of 20  29 of 30, 20 of 20  29 of 30, 20 of 20
Verdict                      OPEN, 27 passed     OPEN, 27 passed     OPEN, 27 passed
===========================  ==================  ==================  ==================

In all three the sign-off command is open on slack and the ECO goal,
both listed in signoff/pending, and every other check passes. The scan
flush (16 of 16) and the four-state test (55 of 55) pass, and the own
checks pass but for the decide cycle. The survivor of the first mutant
draw is mutant 10, which ``tests/mutant_proofs.sh`` proves equivalent.
doc/eco_region.png was made from signoff-11's final DEF by
``make eco-image``.

6 Not run and open
==================

- Rev B is not signed off. It misses setup at SS by 60.1 ps and the ECO
  limit (409 added, 460 in the own count). Its own decide-cycle and ECO
  cell checks fail. All four stand in signoff/pending.
- Rev A was not rerun in this record. signoff-10 did not rerun rev B's
  patch and route, and the dates of their outputs were set by hand once,
  after the content sums were made, as section 3 gives.
- The compares at ``ack_seq_q`` and the set point of 1,100 ps were judged
  at global route only, in scratch folders, and were not routed.
- Placing rev A's decide logic closer together would need rev A's
  placement to change, which the frozen database does not allow.
- ``make ci`` passed in a clean clone of c1c7224 (29 minutes). The commit
  after it adds only this line.
