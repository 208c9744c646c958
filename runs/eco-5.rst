=====================================================
eco-5: rev B with its new nets repaired
=====================================================

1 Run
=====

eco-4 missed rev B's decide cycle by 644.4 ps at SS. Two further attempts
were made on the same rev A database (signoff-5's, whose inputs are
unchanged), in scratch build folders, each judged by the ECO stage after
its incremental global route. The fourth attempt was committed at af3349b
and is what the release run signoff-6 built (runs/signoff-6.rst). The
fifth was committed at 22232c0 after that run had started. It was routed
and extracted in a scratch folder, but not signed off.

2 Cause of eco-4's miss
=======================

The sign-off path of eco-4 ran from ``u_decide.ack_seq_q[7]`` through the
low carry of a slot compare, the slot flag, the head flag and the late copy
of the flag region to ``u_credit.has_q[4]``. Its gates were the planned
ones, but its nets were not repaired: ``ack_seq_q`` sits about 100 um east
of the result slots (x 265 to 279 um against 126 to 183 um), so each of its
bits drove a long net to eight compare inputs, and the late region copy
ended in an INVx1 with 13 loads (221 ps). The global-route judgement had
shown +1.1 ps, because the new nets carried no parasitics there.

3 Fourth attempt: repair of the new nets
========================================

After the incremental global route, ``repair_design`` and ``repair_timing``
now work on the nets that reach new cells. Every other net, and every rev A
cell on held nets only, is set dont_touch, flops and clock gates are
barred, and the new buffers are legalized with every other cell locked.
The judgement put every net on global-route parasitics.

=================================  ==============  ==============
Figure (SS)                        Global route    Routed, own
                                                   extraction
=================================  ==============  ==============
Decide cycle (own)                 +15.6 ps        -98.5 ps
Setup WNS, func                    +15.6 ps        -127.9 ps
Setup TNS, func                    0               -9.13 ns
Hold WNS, SS / FF                  -72.5 / -53.6   +24.9 / +7.9 ps
Cells added, moved                 431, 0          431, 0
=================================  ==============  ==============

The repair added 59 buffers and sized 154 new cells, and took the decide
cycle from -569.5 ps to +15.6 ps on its own parasitics. Routed in a
scratch folder (0 router markers) and extracted by the stage's own report,
the attempt missed by 127.9 ps on 169 endpoints, every one of them
reached from the slot registers, ``ack_seq_q`` or the new CTRL flop. The
worst was ``u_cache.u_insert.g_state[3].waiting_q``, which the own
decide-cycle check does not count.

signoff-6 built the same attempt from a clean checkout, and the sign-off
command gave the same setup figure, -127.9 ps on 169 endpoints.

The judgement was 115 to 145 ps too kind. The global-route estimate gives
parasitics only to the nets that the incremental route rerouted, so rev A's
clock nets had none. The launch clock at the slot register came out at
311.1 ps against 513.8 ps extracted, and the capture clock at 279.0 ps
against 432.5 ps, so the judged skew hid about 80 ps, and rev A's untouched
data nets added the rest.

4 Fifth attempt: merged parasitics
==================================

``flow/spef_merge.py`` now writes one SPEF in which every net whose
connections are those of rev A keeps rev A's extraction, the clock nets
among them, and every new or changed net takes the estimate. The repair
works on the placement estimate merged so, and the judgement on the
global-route estimate merged so. The script stops with an error on a file
that it cannot parse or on units that it cannot convert, and was seen to
do so on a truncated estimate and on one with capacitance in nF. Two
changes followed from trials.

- The resizer stopped on a signal 11 over global-route estimates in three
  trials, with a margin of 150 ps or after the merged SPEF had been read.
  Over the merged placement estimate it ran to the end.
- The resizer sized four or five rev A cells on the new nets, which then
  moved in legalization and would break the frozen placement. Their
  masters are now taken back after the first pass, and a second pass
  sizes only the new cells, the new flops included, with every rev A cell
  held.

The rows below are the global-route judgements of the trials, with set
point ECO_SET_POINT in ps. Hold is now comparable with sign-off, since the
clock nets keep their extraction. Trial f is the committed form (22232c0).

=========  ======  ==============  ==============  ==============  ===========
Trial      Set     Decide cycle    Setup WNS       Hold WNS        Cells
           point   (own)           (all)           SS / FF         added
=========  ======  ==============  ==============  ==============  ===========
a          1100    +14.6 ps        not recorded    not recorded    492, 2 moved
b          1000    +7.2 ps         +1.1 ps         +22.6 / +7.9    452, 2 moved
c          1000    +13.8 ps        -15.5 ps        +22.6 / +7.9    452
d          950     -3.5 ps         -63.0 ps        +21.3 / +7.9    437
e          1000    +20.3 ps        -8.8 ps         +22.6 / +7.9    452
f          1000    +23.8 ps        +1.1 ps         +21.7 / +7.9    452
g          1000    +31.9 ps        -1.0 ps         +22.6 / +7.9    470
=========  ======  ==============  ==============  ==============  ===========

Trials a and b let the resizer size rev A cells, which then moved. From c
on, those sizes are taken back, e adds the second pass, f lets that pass
size the new flops too, and g raises the two margins from 30 and 40 ps to
60 and 70 ps. The worst endpoint of trial e started at the new CTRL flop
``u_cfg.ack_rule`` (an SDFHx1, 128.7 ps from clock to output), which f
sizes. Trial g gained on the decide cycle but lost elsewhere and added 18
cells, so it was not kept. Setup WNS +1.1 ps is rev A's own worst path
(``u_lane1.u_hash.fp_term_q[2]``), which the ECO does not reach.

Trial f was routed in a scratch folder (8 threads, 0 router markers) and
extracted by the stage's own report, as the following table gives.

=================================  ==============  ==============
Figure (SS unless noted)           Global route    Routed, own
                                                   extraction
=================================  ==============  ==============
Decide cycle (own)                 +23.8 ps        -4.5 ps
Setup WNS, func                    +1.1 ps         -22.9 ps
Setup TNS, func                    0               -67.8 ps
Failing endpoints                  0               6
Hold WNS, SS / FF                  +21.7 / +7.9    +23.8 / +7.9 ps
Setup WNS, func, FF                +212.3 ps       +212.0 ps
Cells added, moved, resized        452, 0, 0       452, 0, 0
=================================  ==============  ==============

The judgement is now 24 to 28 ps too kind, against 115 to 145 ps before.
The six failing endpoints (three ``u_insert.g_state[*].waiting_q``, one
``match_reg[8]`` of a result slot, ``credits[11]`` and ``has_q[0]``) all
start at ``ack_seq_q[11]``.

5 Cells
=======

The 300-cell limit of the specification is not met by either attempt. Of
trial f's 452 cells, 319 are the new logic (the four slot compares about
176, the shared acknowledgment terms and the head flags about 34, the
expansion at the 1,000 ps set point about 107, the CTRL read data terms
2), 125 are the repair's buffers, 5 are hold buffers and 3 are the flops.
The compares and the buffers that bring ``ack_seq_q`` 100 um to the slots
alone come to about 250, so the limit cannot hold a per-slot rule on this
placement.

6 Not run and open
==================

- Trial f was not signed off. The release run had started on the fourth
  attempt (af3349b), and two detailed routes do not fit in memory
  together, so its route and extraction ran in a scratch folder while the
  release run was between its routes.
- Setup misses at SS in both attempts: by 127.9 ps in the fourth
  (signoff-6) and by 22.9 ps on six endpoints in the fifth (scratch). A
  post-route sizing of the new cells on the extracted database, as a
  scripted stage, is the next step for the fifth.
- The cell limit is missed by both (431 and 452 against 300).
