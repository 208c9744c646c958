======================================================
revb-bench-1: rev B bench with ACK_RULE set, mutants
======================================================

1 Runs
======

The patched copy was made by ``make eco-sources`` on a build folder of its
own, and every patch applied with fuzz 0. The sign-off runs are listed in the
following table, each with its own output folder.

==============================  ============================  ==========================================
Configuration                   Options                       Result
==============================  ============================  ==========================================
``signoff/dwm_top_revb.toml``   ``--only lock,design,bench``  ``PASS  bench  16 of 16 items passed``,
                                                              lock and design pass
``signoff/dwm_top_revb.toml``   ``--only mutants``            ``PASS  mutants  2 of 2 items passed``
``signoff/dwm_top_revb.toml``   ``--only mutants --seed 2``   ``PASS  mutants  2 of 2 items passed``
``signoff/dwm_top.toml``        ``--only bench``              ``PASS  bench  15 of 15 items passed``
==============================  ============================  ==========================================

At first the rev B design file still ran collisions, stalls, wrap and the
second resets and crcerror seeds with ``+ack_rule=0``. They were run with
the bit set on the sign-off build of the bench, together with collisions
seeds 3 and 4 and stalls seed 2.

===============================  ==============  ===============  ===========
Run, ACK_RULE set                Before          After            States
===============================  ==============  ===============  ===========
``test=stalls +seed=1``          BENCH FAIL      BENCH PASS       1
``test=collisions +seed=1``      BENCH FAIL      BENCH PASS       160
``test=collisions +seed=2``      BENCH FAIL      BENCH PASS       48
``test=wrap +seed=1``            BENCH PASS      BENCH PASS       2
``test=resets +seed=2``          BENCH PASS      BENCH PASS       1
``test=crcerror +seed=2``        BENCH PASS      BENCH PASS       1
===============================  ==============  ===============  ===========

States is the largest number of cache states that the model held open at
once. Collisions seeds 3 and 4 and stalls seed 2 pass as well, and the rev B
bench with ``+revision=a`` passes eight runs on the rev A RTL.

2 Held pair of the stalls test
==============================

Before the change the stalls run stopped at its held-pair step:

::

   ERROR cycle 17440 (17440.000 ns): DR-2: expected lane 1 sent in full and lane 0 as a reference to it

The design is right. The younger of the pair matches the older decision of
its cycle (first round) or its window entry (second round), and with
``CTRL.ACK_RULE`` set such a match is always sent in full (Ponderosa-DWM
specification, Revision B provision). The step expected rev A behaviour.
With the bit set it now gives 34 credits in the first round, so that both
decide in one cycle, and 17 and then 17 in the second. It expects lane 1
first, lane 0 in full on a match, and a copy after the acknowledgment that
refers to lane 1's frame. With the bit cleared the rev A step runs unchanged.

The next step, a repeat of window entry 1 held by a credit stall, then failed
for the same reason (``entry 1: the repeat did not decide as a reference on
its one credit``). With the bit set it now expects the repeat to wait on one
credit and to be sent in full on its match once the credit of a data frame
is there.

3 Converted hits on a replaced entry
====================================

A lookup that read its set before an older miss's insert was written can
match the entry that the insert replaces. With the bit set that match is sent
in full and inserts nothing, while a lookup that read after the write misses
and inserts. The ports show the same data frame, so the model had kept the
insert, and the cache states of model and design parted. The collisions runs
then stopped on a later decision:

::

   ERROR cycle 5858 (5857.500 ns): rc request 226: expected op 1 handle 81f821 target 81f7e7, got op 0 handle 81f821 target 81f821

The model now keeps every cache state that the ports still allow. Such a
decision forks the state, each later decision keeps the states whose outcome
agrees with the port, and states that no later lookup can tell apart are
merged. A fork is made only when the lookup can have registered its address
before the insert registered its write address. This bound is now given in
the interface (Revision B acknowledgment rule). Without it, forks on lookups
made long after the write exceeded 64 states within the first 3,700 cycles
of collisions. The bench fails when more than 1,024 states would be open.

Two bad inputs show the checks failing. With forks switched off, collisions
seeds 1 and 2 fail as above. With the rule's gate on the younger head cut
down to the acknowledgment compare, the held-pair step, the ackrule run and
collisions seed 1 fail.

4 Mutants
=========

The mutant figures of the two draws are given in the following table.

======  ====================  ======================  ==================================
Seed    All                   Control                 Survivors
======  ====================  ======================  ==================================
1       30 of 30 (100%)       19 of 20 (95%)          109
2       28 of 30 (93%)        18 of 20 (90%)          14, 16, 94, 100
======  ====================  ======================  ==================================

Mutant 2 of seed 1 is inside the new rule:

::

   decide.sv:221: 'older_hit1 || head_window_hit[1] || unacked[1]' stuck at 1, in the logic of u_decide.u_credit.hit1

It was caught by ``test=apb,seed=1``.

5 Still open
============

Survivor 109 holds the enable of a bank's address register at 1
(``u_cache.g_bank[2].u_bank.access_any``). The register then also loads in
idle cycles, while the macro enables are unchanged and the way registers are
read only one and two cycles after an access. No output changes, so no test
can catch it, and it was left as it is. The survivors of the second draw are
rev A logic (a scan enable pin, the top bit of CRC_ERRORS, a completion
record bit and the reset value of ``link_tx_sof``) and were not worked on.

The design file now runs collisions seed 1, stalls, wrap, resets seed 1 and
crcerror seed 1 with the bit set (its reset value), and collisions, resets
and crcerror seed 2 with it cleared. Sign-off on that file gave
``PASS  bench        16 of 16 items passed, 79 s`` with lock and design
passing. The fork bound rests
on the interface's limit of nine lookups behind a miss. A bound that is too
small would fail a correct design, not pass a wrong one. With the bit set,
the converted flag of a held pair or held repeat is the model's own reading,
so those steps cannot tell a converted match from a miss at the ports. The
copy after the acknowledgment adds such a check to the held pair, and nothing
of the kind follows the held repeat.
