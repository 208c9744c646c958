==============================================================
signoff-8: both revisions after the two port mends
==============================================================

1 Change
========

Two defects at the ports were mended in rev A's RTL, which rev B's ECO
carries, so both revisions were built again from synthesis.

- ``rc_port`` dropped a SYNC acknowledgment that arrived in the SYNC's own
  handshake cycle. It set ``rc_synced`` on the registered acknowledgment
  together with the handshake flag delayed a second cycle, so the
  acknowledgment of the handshake cycle met the flag at 0. An engine that
  acknowledges there, as the integration notes allow, and owes no other
  acknowledgment left the lanes not ready for good. The undelayed flag
  counts it (ba4f1d0).
- ``cfg_sync`` cleared ``loop_ack`` in a core reset. After a short core
  reset alone the core turned without a new toggle of ``req`` and reloaded
  the status snapshot while the APB side could be capturing it, and it
  captured CTRL while the APB side could be changing it. In a core reset
  ``ack`` now follows the synchronized ``req`` (ba4f1d0), and the snapshot
  is loaded at every toggle, in the reset too (e32291c), so the loop keeps
  its rule and the APB side never captures a snapshot that was not loaded,
  at power-up included.

The benches of e32291c were run on the RTL before the mends, on ba4f1d0 and
on e32291c, with the results in the following table.

===============================  ============  ============  ============
Bench                            before        ba4f1d0       e32291c
===============================  ============  ============  ============
``test=resets`` seed 1           fail          fail          pass
``test=resets`` seed 2           fail          fail          pass
``tests/loop_cdc.sh``            2 of 9        5 of 9        9 of 9
===============================  ============  ============  ============

Before the mends, seed 2, whose engine acknowledges every SYNC in its
handshake cycle from power-up, fails at cycle 1055: "lane0_ready is not 1
three cycles after the reply and the SYNC acknowledgment". Seed 1 and both
seeds at ba4f1d0 fail at the read of STATUS 100 cycles into a 300-cycle core
reset (0x9 from before the reset, where 0x2 is expected). With the bench of
5d96a27, which lacks that read, seed 1 before the mends fails the same way
as seed 2 at cycle 69970, in the part where the SYNC is acknowledged in its
handshake cycle with an older SYNC still owed, and both seeds pass at
ba4f1d0. Seed 6 of the message model holds the old rule and deadlocks, as a
fault run must. The loop bench with the old ``cfg_sync`` read a mix of two
snapshot loads (0xC82A3910 from 0xEB2AB970 and 0, captured 0.3 ns after a
reload at 24485 ns), and with ba4f1d0's it read CRC_ERRORS and DROPPED as X
at power-up with the APB reset released first.


2 Run
=====

``make signoff-reva`` ran in a fresh clone of commit e32291c with build/
linked to an empty folder under /var/cache and 8 threads, beside the
project's locked limits, so the lock check compared them, from 14:53 to
17:23. Rev B's synthesis and patch (``make eco-sources eco-synth`` and the
ECO's placed database, 4 threads) ran in the same clone beside rev A's
sign-off run, from 16:56 to 17:14, and ``make signoff-revb`` followed
rev A's part at 17:23, so the memory-heavy route of rev B began only after
rev A had finished. A ``make ci`` in another clone, niced, ran beside the
first 38 minutes. The stages are listed in the following table, with the
times of their logs.

========================  ==========  ===========================================
Stage                     Minutes     Result
========================  ==========  ===========================================
synth to place            11
cts                       7
groute, balance           6
route                     4
droute, extraction        39          0 violations
closure repair            2           setup +25.0 ps, hold +15.0 ps (own timing)
closure reroute           36          attempt 1 DRT-1231 on
                                      ``u_rc.g_entry[8].entry[21]/SE``, attempt 2
                                      clean
polish to views           18
rev A signoff run         21          SIGNOFF PASS
rev A own scripts         7           scan 16 of 16, four-state 55 of 55,
                                      own checks 6 of 7 (outline fails)
rev B synthesis           2           beside rev A's sign-off run
rev B patch to judgement  16          461 cells, judged +28.0 ps (decide)
rev B detailed route      35          0 router markers (4 threads)
rev B swap, GDS, views    6           21 cells swapped, setup +11.5 ps
rev B signoff run         29          repeated at 47b3b56, SIGNOFF OPEN
rev B own scripts         8           scan 16 of 16, four-state 55 of 55,
                                      own checks 6 of 7, ECO check fails
========================  ==========  ===========================================

3 Rev A
=======

The new RTL moved every stage from synthesis on, so no figure repeats
signoff-7's. The sign-off command passed every check.

::

    PASS  slack        36 of 36 items passed, 330 s
    PASS  drc          3 of 3 items passed, 1136 s
    PASS  mutants      2 of 2 items passed, 1219 s
    SIGNOFF PASS dwm_top: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    scan_shift: 16 passed, 0 failed
    four_state: 55 passed, 0 failed
    FAIL outline        die 292.46 x 147.15 um (frozen 292.46 x 147.42), 43036.1 um2, ratio 1.988 (1.8 to 2.2), ...
    own checks: 6 passed, 1 failed

===========================  ==================  ==================
Item                         signoff-7           signoff-8
===========================  ==================  ==================
Setup WNS, func, SS          +1.1 ps             +24.9 ps
Setup WNS, func, TT / FF     not recorded        +149.8 / +208.7 ps
Hold WNS, FF (func, shift)   +7.9 ps             +12.3 ps
Setup WNS, shift, SS         +448.0 ps           +425.9 ps
Port skew, func, SS          27.6 ps             31.6 ps (limit 50)
Clock pin slew, TT           26.6 ps             28.7 ps (limit 60)
Static IR drop               1.50%               1.53%
Power, TT, workload          153.2 mW            151.5 mW
Synthesized cells            54,841              54,516
Placed cells                 65,115              64,707
Scan flops, 8 chains         8,146               8,145
Die                          292.46 x 147.42 um  292.46 x 147.15 um
SLVT share (own)             1.3%                0.76% (491 cells)
Decide-cycle slack (own)     171.9 ps            176.0 ps
Mutants                      30 of 30, 19 of 20  30 of 30, 19 of 20
===========================  ==================  ==================

The outline check fails. The floorplan derives the core from the
synthesized cell area at 52% utilization and rounds its height to whole
rows. Synthesis of the new RTL came out 325 cells smaller, with 7,645 um2 of
cells, under the 7,673 um2 at which the rounding still gives the frozen
core height of 145.26 um, so the core came out one row (0.27 um) lower than
the outline fixed at RTL freeze (floorplan log: "core 290.30 x 144.99 um at
52%"). The sign-off command's placement and size checks pass. The floorplan
must take the frozen outline as given instead of deriving it, which needs a
new run of both revisions and was not done here.


4 Rev B
=======

Rev B's patch, repair, route and swap ran on the new rev A database
without a change to their scripts. The patch found the same flag region,
proved rev A's hit flags equal to the rev B match on all 512 inputs and the
patched endpoints equal to the netlist, judged the decide cycle at
+28.0 ps after global route, and the route ended with 0 markers. After the
route the decide cycle was met (+21.5 ps) and setup at SS was -50.8 ps
(294 ps of TNS) on the stage's own extraction. The threshold swap gave 21
rev A cells on the failing paths their SL variant, which took setup at SS
to +11.5 ps.

The first sign-off run of rev B failed its frozen check: the exceptions
named the eight rev A cells that the ECO had removed from the database of
1a1666b's RTL, and on this database it removes eleven others, whose names
the new synthesis gave. That run was stopped after its frozen, slack and
LVS checks, commit 47b3b56 names the eleven cells, and ``signoff run`` on
rev B's configuration was repeated on the same databases (same command and
``--record``, into build/flow/eco/signoff-2) from 18:08 to 18:37. The scan
flush, four-state test, own checks and ECO check of ``make signoff-revb``
ran on the same databases between them.

::

    PASS  frozen       7 of 7 items passed, 138 s
    PASS  slack        36 of 36 items passed, 129 s
    PASS  gatesim      24 of 24 items passed, 1566 s
    PASS  mutants      2 of 2 items passed, 1609 s
    OPEN  goals        2 of 3 items passed, 0 s
            fail eco_cells: 461 (at most 300)
    SIGNOFF OPEN dwm_top-revb (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record
    scan_shift: 16 passed, 0 failed
    four_state: 55 passed, 0 failed
    own checks: 6 passed, 1 failed (outline, as rev A)
    eco check: FAIL, 1 failed (482 counted: 461 added, 0 moved, 21 resized)

Every check of the sign-off command passed, and the verdict is open on the
cell goal alone, as signoff/pending lists it. Rev B is not signed off.

===========================  ==================  ==================
Item                         signoff-7           signoff-8
===========================  ==================  ==================
Setup WNS, func, SS          +1.1 ps             +11.5 ps
Setup WNS, func, TT / FF     +150.7 / +211.8 ps  +151.8 / +210.3 ps
Hold WNS, FF / SS            +7.9 / +23.8 ps     +11.4 / +20.2 ps
Setup WNS, shift, SS         +444.3 ps           +425.0 ps
Slew, SS                     313.4 ps            300.1 ps (limit 320)
Port skew, func, SS          27.3 ps             31.6 ps
Power, TT, workload          154.5 mW            152.7 mW
Placed cells                 65,559              65,157
Cells added, moved           452, 0              461, 0 (11 removed)
Rev A cells resized (own)    8                   21
Mutants                      29 of 30, 20 of 20  30 of 30, 20 of 20
Decide-cycle slack (own)     +25.2 ps            +21.5 ps (limit 0 ps)
===========================  ==================  ==================

The 461 added cells are 306 of new logic, the three flops of
``CTRL.ACK_RULE`` and its crossing, 150 repair buffers and 2 hold buffers.
The mutant draw of rev B has no survivor this time, and the sign-off
command proved one mutant equivalent. doc/layout.png and doc/eco_region.png
were made from this run's final DEFs by ``make layout-image`` and
``make eco-image``.


5 Not run and open
==================

- Rev B is not signed off. Its cell count misses the specification's ECO
  limit (461 against 300).
- Both revisions' own outline check fails, as section 3 gives.
- The mends went through a new run from synthesis, so no metal ECO was made
  for them and no ECO script of rev A is left unused.
- Rev B's first sign-off run stopped after its frozen, slack and LVS checks
  and is not recorded. Its other checks ran only in the repeated run.
- The loop bench and the documents changed after e32291c (a5f7537,
  20203ac), and the runs of this record used e32291c's files. ``make ci``
  passed at 20203ac.
