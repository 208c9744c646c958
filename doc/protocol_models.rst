===============
Protocol models
===============

1 Design
========

The ordering and replay rules of Ponderosa-DWM are checked in two Murphi
models before the decide and completion RTL is written. Both are checked
with Rumur, an explicit-state checker that explores every reachable state.

``model/link_messages.m`` holds the messages between the block, the partner
controller and the metadata engine. Every step is one message or one action
of one party, in any order. ``model/decide_pipeline.m`` holds the decide
loop cycle by cycle. One step is one clock cycle, and the inputs of the cycle
(new fingerprints and the stall condition) are free choices.

Both models are run at the smallest size at which requests collide. Fields
that carry no meaning in a state (an empty queue slot, an invalid way, the
epoch before the first INIT) are left undefined, so that such states are not
counted twice.

1.1 Message model
-----------------

The parties and their state are listed in the following table.

==================  ==========================================================
Party               Contents
==================  ==========================================================
Block, link         ``next_seq``, cumulative ``ack``, ``release_seq``, credit
                    counter, link state (DOWN, WAIT, UP), epoch, recovery
                    flag with the errored range [S, E)
Block, link_tx      frame queue of decided frames not yet sent
Block, rc_port      request queue, SYNC after each core reset, synced flag
Block, cpl_unit     completion store indexed by ``seq``, count of in-order
                    rc acknowledgments not yet used by a release
Link                one FIFO each way (frames out, messages in)
Partner             next expected ``seq``, buffer fill, error flag, one
                    cumulative ACK that may be held back and merged
Metadata engine     requests taken and not yet acknowledged
Environment         core reset of the block alone at any time
==================  ==========================================================

The partner stores frames in order, acknowledges them cumulatively, returns
credits in any amount as its buffer drains, answers or loses an INIT, and can
report a CRC error for the frame that it expects next. After a CRC error it
drops every frame until the next INIT. The metadata engine acknowledges in
order and keeps what it owes across a core reset of the block.

1.2 Pipeline model
------------------

The pipeline model contains the stages and tables in the following table.

====================  ========================================================
Part                  Contents
====================  ========================================================
Fingerprint queue     unified, in order of the cycle in which fingerprints
                      became final, lane 0 first on a tie
Arbitration (F+1)     two oldest heads, the younger only if the older starts
                      and the banks differ, admission against free window
                      entries less lookups in flight
Bank port (F+2)       the bank word is captured, a snapshot of the bank
Compare (F+3)         registered hit, payload and invalid-way vector
Result queue (F+4)    head decides, two a cycle at most, oldest first
Decide                older decision of the same cycle, youngest window
                      match, registered hit, victim choice, rotating pointer
Window                entries in window order, each with its victim way,
                      insert phase and count of earlier readers
Inserts               one per bank, read, merge, write, each port cycle one
                      that no lookup uses
Cache                 one set per bank, two ways
====================  ========================================================

A data frame is identified by its fingerprint and a small version number, so
that a reference to an evicted copy is told apart from one to a later copy.
Every cycle also updates a sequential cache, in which each miss takes effect
at its decision. This is the reference for the data property.

2 Sizes
=======

The sizes of each run are given in the following table. Unlisted values are
those of the first run of the same model.

=========================  ========================================================
Run                        Sizes
=========================  ========================================================
link_messages              ``seq`` modulo 4, 2 frames outstanding, epoch modulo 2,
                           grant 3, DATA 2 and REF 1 credits, frame queue 2,
                           3 messages each way, rc queue 2, engine 2
link_messages_wide         ``seq`` modulo 8, 4 frames outstanding, grant 4
decide_pipeline            1 bank, 2 ways, window 2, fingerprints 0 to 2,
                           2 segment slots per lane, 3 versions
decide_pipeline_banks      2 banks (fingerprints 0 and 2 in bank 0, 1 in bank 1)
decide_pipeline_window3    window 3, without the drain check
=========================  ========================================================

Two frames outstanding of four sequence numbers keep the range compare exact,
as 512 of 65,536 do in the design. A DATA frame costs 2 of a grant of 3, so
two DATA frames are never outstanding together and the credit stall is
reached. Three fingerprints in one two-way set force evictions. Two slots per
lane allow four fingerprints in flight, enough to fill a window of two and
have two lookups behind it.

3 Properties
============

The properties of the message model are listed in the following table. Each
is an assertion or invariant of that name in the model.

==============================  ===============================================
Property                        Check
==============================  ===============================================
Released once, in order         completion released out of order, completion
                                record overwritten
Good only if stored             good completion for a frame the partner did not
                                store, error completion for a stored frame
After both acknowledgments      rc acknowledgment of another request counted,
                                rc acknowledgment out of order, rc
                                acknowledgment lost
Credits                         credits within the grant, credits exceed the
                                grant, partner buffer overflow
Outstanding range               outstanding limit, acknowledgment within the
                                outstanding range
Messages                        stale link message taken, link message not
                                expected in this state, partner got a frame
                                out of order
Link comes up again             liveness: link up with every completion
                                released
Deadlock                        checker: a state in which no step changes the
                                state
==============================  ===============================================

A message is fresh when the partner sent it after it took the newest INIT.
The block must take every fresh message and no stale one. The handling of a
fresh message by link state is given in the following table. A fresh message
in a state marked "error" fails the model.

==============  ======================  ==================  ===================
Message         UP                      WAIT                DOWN (recovery)
==============  ======================  ==================  ===================
ACK             taken if outstanding    error               error
CREDIT          added                   error               dropped
CRC_ERROR       taken if outstanding    error               error
INIT_REPLY      error                   taken if epoch      error
==============  ======================  ==================  ===================

A credit return that arrives during recovery is dropped, because the grant of
the next reply includes it.

The liveness property is checked with core resets switched off by a step of
the environment that can be taken at any time. Otherwise a reset would always
lead back to an UP state and hide a stuck one.

The properties of the pipeline model are listed in the following table.

==============================  ===============================================
Property                        Check
==============================  ===============================================
Ownership                       one read-modify-write per bank, window entry
                                taken twice, window entries and lookups in
                                flight fit the window
Data                            hit differs from the sequential cache, hit
                                references another data frame, no fingerprint
                                twice in a bank, bank matches the sequential
                                cache less unwritten inserts
Order                           decision out of order
Deadlock freedom                a lookup that read its bank waits on the
                                window, liveness: pipeline drains, checker
                                deadlock
==============================  ===============================================

The expected decision of a lookup is the first of these that holds: the
youngest window entry with its fingerprint (including the older decision of
the same cycle), the sequential cache, and an entry overwritten by a window
entry whose write came after the lookup read its bank. The decision must be
equal in kind and in the referenced version.

4 Results
=========

``make model`` printed the following results at commit e32291c, with 2
checker threads. The whole target took 4 minutes 29 seconds.

=========================  ===========  ============  ========  ======
Run                        States       Rules fired   Time      Result
=========================  ===========  ============  ========  ======
link_messages                  126,438       631,008  1 s       pass
link_messages_wide           2,336,112    12,129,206  42 s      pass
decide_pipeline                228,235     1,924,509  41 s      pass
decide_pipeline_banks          180,617     1,484,403  35 s      pass
decide_pipeline_window3      1,854,181    15,277,728  133 s     pass
=========================  ===========  ============  ========  ======

The pass runs contain the rule changes of sections 5.1 and 5.2. Without
them the message model fails.

5 Findings
==========

5.1 Stale rc acknowledgment after repeated core resets
------------------------------------------------------

The rule that rc_port ignores every acknowledgment until one with
``rc_ack_sync`` is not enough. A SYNC from an earlier life can still be owed,
and its acknowledgment then syncs the block early. The run ``link_sync_rule``
fails with "rc acknowledgment of another request counted" as follows.

#. Core reset. SYNC(1) is taken by the engine.
#. Core reset. SYNC(2) is taken. The engine owes SYNC(1) and SYNC(2).
#. SYNC(1) is acknowledged with ``rc_ack_sync``. The block is synced.
#. The link comes up, frame 0 is decided and NEW(0) is taken.
#. Core reset. The engine owes SYNC(2) and NEW(0).
#. SYNC(2) is acknowledged and syncs the block again.
#. NEW(0) of the previous life is acknowledged and counted for the first
   request of the new life. Its completion can be released before its own
   acknowledgment.

The model passes with this rule. rc_port ignores every acknowledgment before
the step in which the metadata engine accepts its SYNC (``rc_req_ready`` with
the SYNC), and the engine, when it accepts a SYNC, drops every request that it
has not yet acknowledged. In the accepting step the engine can also
acknowledge the oldest request that it owes, which is a SYNC from before a
core reset or, when none is owed, the new SYNC. From that step on the first
acknowledgment with ``rc_ack_sync`` is taken as the SYNC acknowledgment, and a
later one is ignored. ``rc_ack_sync`` is still needed, because a SYNC
acknowledgment counted as a request fails the model (``link_seed1``). If the
acknowledgment of the accepting step is ignored, the model deadlocks once the
engine acknowledges a SYNC in that step (``link_seed6``). The rule is a
requirement on the metadata engine, and it is part of the specification of
the reference-count port.

5.2 Reply from before a core reset brings the link up
------------------------------------------------------

Every first INIT after a core reset carries epoch 0 and ``next_seq`` 0, so a
reply to such an INIT from an earlier life matches it exactly. The run
``link_reply_rule`` (epoch modulo 4) fails with "credits exceed the grant" as
follows.

#. INIT(epoch 0, next 0) is sent and answered. The reply R1 is on link_rx.
#. Core reset. INIT(0, 0) is sent again, and R1 is taken. The link is up
   with 3 credits.
#. Frame 0 (DATA, 2 credits) is sent behind the second INIT.
#. The partner answers the second INIT (R2), stores frame 0 and returns
   1 credit.
#. Core reset. INIT(0, 0) is sent, and R2 is taken with 3 credits.
#. The credit return of step 4 arrives and is added. The counter reads 4
   against a grant of 3, and the partner buffer can overflow.

Only two core resets, each within a link round trip, are needed. With epoch
modulo 2 the same run finds a second form, in which the epoch of a recovery
INIT has wrapped to 0 when the reset comes. The stale reply then loads
``ack`` with a base from the previous life. In the design that form needs
256 INITs since the last reset.

The model passes with this rule. After a core reset the link controller
waits one retry period (1024 cycles) before its first INIT, while link_rx is
ignored, so that every reply of the previous life has arrived. This holds only
if the partner answers an INIT within the retry period or not at all, which
the retry rule already assumes. An epoch counter that keeps its value over a
core reset would also close the hole. One of the two must be added to the
specification of the link controller.

5.3 Hit on an entry chosen as a victim
--------------------------------------

A lookup that read its bank before an insert overwrote a way can hit the
entry in that way, although an older miss has already chosen it as its
victim. The run ``pipeline_victim_hit`` shows the case in one cycle.

#. Fingerprints 0 and 1 fill both ways of the set, and the pointer is at
   way 0.
#. Fingerprint 2 and then fingerprint 0 are looked up. Fingerprint 0 has a
   registered hit on way 0.
#. Both decide in the same cycle. Fingerprint 2 misses and takes way 0 by the
   pointer. Fingerprint 0 hits way 0 through its registered result.

The sequential cache has already dropped fingerprint 0. The hit is still
correct, because the partner keeps the referenced copy, and the registered hit
is a match candidate of the decide stage (Ponderosa-DWM architecture plan,
section 4). The model therefore counts such an entry as
present, and the reference model of the testbench must do the same. The
lookup holds the insert in the window until it decides, by the retirement
rule.

5.4 Confirmed rules
-------------------

With admission switched off (``pipeline_admission``) the pipeline deadlocks
after 11 cycles, as in DR-1 of the design review. Credit stalls hold
fingerprints 2 and 0, which then decide as misses and fill the window. Fingerprint 1 (lane 1) and a second
fingerprint 0 (lane 0) read the bank before the inserts write it. The window
entries then wait for them, and fingerprint 1, a miss, waits for an entry.
With admission the model drains from every state.

The seeded faults of the following table each fail their property, so the
properties can fail. The unified queue keeps the order of DR-2 of the design
review, and the
outstanding limit from ``release_seq`` keeps the completion store safe.

==================  ===================================================  ============================================
Run                 Seeded fault                                         Failing property
==================  ===================================================  ============================================
link_seed1          SYNC acknowledgment counted like any other           rc acknowledgment of another request
link_seed2          outstanding frames counted from ``ack``              completion record overwritten
link_seed3          reply grant added to the credits                     credits exceed the grant
link_seed4          no errored range, frames after S released by ack     good completion for a frame not stored
link_seed5          errored range still used after recovery              acknowledgment within the outstanding range
link_seed6          SYNC acknowledgment of the accepting step ignored    deadlock
pipeline_seed1      entry retires as soon as it is written               hit differs from the sequential cache
pipeline_seed2      no bypass of the older decision of the same cycle    hit differs from the sequential cache
pipeline_seed3      pair held by a stall decides lane 0 first            decision out of order
pipeline_seed4      readers counted at the write skip the compare stage  hit differs from the sequential cache
==================  ===================================================  ============================================

The epoch compare of INIT_REPLY is not needed once the hold-off of 5.2 is in
place, because the link is a FIFO and the retry waits for the round trip. It
is kept against a partner that answers late.

6 Decisions in the models
=========================

The rules below are not fixed by the architecture plan and were chosen for
the models. The RTL and the testbench must follow them.

* The errored range [S, E) applies only while RECOVERING is set. A range kept
  after recovery marks later frames with the same numbers as errored after
  the sequence wraps (``link_seed5``).
* The partner answers an INIT only with an empty buffer, so that the reply
  can carry the whole grant.
* An INIT retry is sent only when no INIT or reply is left on the link. This
  stands for a round trip shorter than the 1024-cycle retry period.
* A CRC error report implies the ACK of S-1, so the partner does not send a
  held-back ACK after it.
* Admission uses the registered counts at the start of the cycle. A hit that
  decides in the cycle frees its reservation for the next cycle.
* An insert reads the word in one port cycle, merges in the next cycle and
  writes in a later port cycle. The count of earlier readers is taken at the
  write and covers the compare stage and the result queue.
* A window entry can retire in the cycle of its write if no earlier reader is
  left undecided.
* A segment slot is freed at the decision in the pipeline model, which makes
  fingerprints arrive faster than in the design.
* Without admission a lookup starts when the result queue (depth equal to the
  window) has room.

7 Limits
========

The models leave out the following, which the testbench must cover.

* Latencies and counters: the 1024-cycle retry timer, the 256-cycle cache
  clear, the D+6 header latency and the 4-cycle completion latency.
* Cache clear and recovery in the pipeline, including the discarded hits of
  undecided lookups.
* ``CTRL.DEDUP_EN`` = 0 and the rev B compare.
* More than one set per bank, four ways, and credit costs of 17 and 1 beats.
* Beat-level framing, a frame cut by a core reset on the wire, header and
  payload CRCs, duplicate ACKs, and the read conflict of the completion
  macros.
* Segment slots, the frame queue and the rc queue as sources of stalls in the
  pipeline model, where they are one free stall input.
* The liveness check at a window of 3, which is too slow. That run checks
  deadlock only as a state that no input can change.

8 Counterexamples and bench runs
================================

Every counterexample is covered by a bench run, as given in the following
table.

======================  ==========================================================  ==============================
Run                     Case for the testbench                                      Bench run
======================  ==========================================================  ==============================
link_sync_rule          three core resets, rc acknowledgments held back by the      test=resets
                        engine across them
link_reply_rule         two core resets, each while an INIT_REPLY is on link_rx     test=resets
link_seed1              SYNC acknowledgment arriving with rc_ack_sync after reset   test=resets
link_seed2              rc acknowledgments held back until 512 frames are           test=stalls
                        outstanding
link_seed3              INIT_REPLY grant while credits are left from before         test=link
link_seed4              CRC error report for a frame with later frames sent         test=crcerror
link_seed5              CRC error, then traffic past a wrap of ``seq``              test=crcerror, test=wrap
link_seed6              SYNC acknowledged in its handshake cycle, at power-up and   test=resets
                        with an older SYNC owed after a core reset
pipeline_admission      full window behind a credit stall with same-bank misses     test=stalls
                        on both lanes (DR-1)
pipeline_victim_hit     same-set miss by the pointer and a hit on its victim in     test=collisions
                        the same cycle
pipeline_seed1          same-set misses followed by a lookup that read before       test=collisions
                        the insert write
pipeline_seed2          equal fingerprints on both lanes in the same cycle          test=collisions
pipeline_seed3          lane 1 final one cycle before an equal lane 0, both held    test=stalls
                        by a credit stall (DR-2)
pipeline_seed4          a lookup in the compare stage during an insert write        test=collisions
======================  ==========================================================  ==============================

9 Running
=========

``make model`` needs the Debian package ``rumur`` and a C compiler, and stops
with a message if either is missing. Each run is generated in
``build/model``, compiled with ``cc -O2 -mcx16`` and checked with
``MODEL_THREADS`` threads (2 by default) under a limit of 300 seconds. A
failed property, a crash or the time limit fails the target, and the trace is
kept in ``build/model/RUN.log``. ``make model-faults`` runs the cases of
section 5 and the seeded faults, and fails if any of them finds no error.
