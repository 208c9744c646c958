==============================================================
signoff-7: both revisions from a clean checkout, in one run
==============================================================

1 Run
=====

``make signoff`` ran once, without a stop, in a fresh clone of commit
3e74f62 with build/ linked to an empty folder under /var/cache and 8
threads, beside the project's locked limits, so the lock check compared
them. It ran from 00:15 to 05:43, 5 hours 28 minutes, and ended with exit
status 2. Rev B's part is the fifth attempt at its decide cycle (runs/eco-5.rst,
trial f) with the threshold swap after the route (runs/eco-6.rst). A
``make ci`` in other clones ran twice beside the first 41 minutes, niced, which
made rev A's part slower than signoff-6's (3 hours 20 minutes against 2
hours 48). The stages are listed in the following table, with the times
of their logs.

========================  ==========  ===========================================
Stage                     Minutes     Result
========================  ==========  ===========================================
synth to place            13
cts                       7
groute, balance           13
route                     10
droute, extraction        54          0 violations
closure repair            2
closure reroute           45          attempt 1 DRT-1231 on
                                      ``u_decide.push1_crc[17]/D``, attempt 2 clean
polish to views           21
rev A signoff run         26          SIGNOFF PASS
rev A own scripts         8           scan 16 of 16, four-state 55 of 55,
                                      own checks 7 of 7
rev B synthesis           3
rev B patch to judgement  25          452 cells, judged +23.8 ps (decide) and
                                      +1.1 ps (all) after global route
rev B detailed route      42          first session, 0 router markers (4 threads)
rev B threshold swap      3           12 cells swapped (8 of rev A); setup
                                      -22.9 -> +1.1 ps on its own extraction
rev B GDS and views       5
rev B signoff run         38          SIGNOFF FAIL (routing, drc, lvs, slack,
                                      electrical; goals open)
rev B own scripts         12          scan 16 of 16, four-state 55 of 55,
                                      own checks 7 of 7, ECO check fails
========================  ==========  ===========================================

2 Rev A
=======

Rev A repeated signoff-6 and signoff-5. Of the 91 figures in the sign-off
command's report, all but the simulation's run time are equal to
signoff-6's, and runs/signoff.csv came out unchanged.

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        36 of 36 items passed, 239 s
    PASS  drc          3 of 3 items passed, 1405 s
    PASS  mutants      2 of 2 items passed, 1510 s
    SIGNOFF PASS dwm_top: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    scan_shift: 16 passed, 0 failed
    four_state: 55 passed, 0 failed
    own checks: 7 passed, 0 failed

===========================  ==================================
Item                         Result
===========================  ==================================
Setup WNS, func, SS          +1.1 ps
Hold WNS, func and shift, FF +7.9 ps
Port skew, func, SS          27.6 ps for clk (limit 50 ps)
Clock pin slew, TT           26.6 ps (limit 60 ps)
Static IR drop               1.50%
Power, TT, workload          153.2 mW (131.4 mW in the macros)
Placed cells                 65,115
Decide-cycle slack (own)     171.9 ps
===========================  ==================================

3 Rev B
=======

Rev B is the fifth attempt (runs/eco-5.rst, trial f) with the threshold
swap after the route (runs/eco-6.rst). Its patch, judgement and route gave
the same figures as the scratch build of eco-5 and eco-6, to the tenth of a
picosecond, although this route ran at 4 threads and the scratch route at
8: judged +23.8 ps (decide) after global route, -22.9 ps on six endpoints
after the route, +1.1 ps after the swaps. The verdict was as follows.

::

    FAIL  electrical   13 of 14 items passed, 279 s
            fail pending/slew/*: nothing fails under the pending row dwm_top-revb:electrical:slew/*: remove the row
    FAIL  slack        36 of 37 items passed, 281 s
            fail pending/setup/func/*: nothing fails under the pending row dwm_top-revb:slack:setup/func/*: remove the row
    FAIL  lvs          6 of 7 items passed, 312 s
            fail gds/wires: 8 wires, vias or pins of the database are missing from the GDS
    FAIL  routing      5 of 23 items passed, 1760 s
            fail rules/Corner_Spacing/M2: 959 ... (and further spacing, end-of-line and enclosure rules)
    FAIL  drc          2 of 7 items passed, 2229 s
    OPEN  goals        2 of 3 items passed, 0 s
            fail eco_cells: 452 (at most 300)
    SIGNOFF FAIL dwm_top-revb (not signed off): 23 passed; failed: routing, drc, lvs, slack, electrical; open: goals
    scan_shift: 16 passed, 0 failed
    four_state: 55 passed, 0 failed
    own checks: 7 passed, 0 failed
    eco check: FAIL, 1 failed

Rev B's timing is met for the first time: setup +1.1 ps at SS (rev A's own
worst path, ``u_lane1.u_hash.fp_term_q[2]``), and the slew limit holds
(worst 313.4 ps at SS, against 320 ps). The slack and electrical checks
failed only because the pending rows of signoff-6 for setup and slew had
nothing left to list, which the sign-off command treats as a failure.

The routing, DRC and LVS failures are a fault of the new stage, not of the
route. ``flow/eco_vt.tcl`` extracted the routed database and then wrote
final.odb and final.def from the same session. The extraction drops the
router's patches from the database in memory and rewrites its wires into
paths, which rev A's flow avoids by extracting in a session that writes
nothing else (flow/extract.tcl). The written database lacked the patches
(spacing, end-of-line and V1 enclosure markers in the routing and DRC
checks), and its DEF held paths with 3 nm end segments that the GDS stream
joined, so 8 M2 wires were missing from the GDS. The scratch checks of
eco-6 read timing and frozen only, so they did not show it. Commit e0e626b
moves the extraction into ``flow/eco_extract.tcl``, a session that writes
only routed.spef, and removes the two stale pending rows.

===========================  ==================================
Item                         Result
===========================  ==================================
Setup WNS, func, SS          +1.1 ps (met)
Setup WNS, func, TT / FF     +150.7 / +211.8 ps
Hold WNS, FF / SS            +7.9 / +23.8 ps
Setup WNS, shift, SS         +444.3 ps
Slew, SS                     worst 313.4 ps at ``_87812_/A`` (limit 320)
Port skew, func, SS          27.3 ps for clk
Clock pin slew, TT           26.5 ps
Static IR drop               1.50%
Power, TT, workload          154.5 mW
Placed cells                 65,559 (SLVT 1.64%)
Cells added, moved           452 added, 0 moved, 8 removed (sign-off
                             goal); own check 460 with 8 resized
Mutants                      29 of 30, 20 of 20 in control
Decide-cycle slack (own)     +25.2 ps (limit 0 ps for rev B)
===========================  ==================================

4 Not run and open
==================

- Rev B is not signed off. Its cell count misses the specification's ECO
  limit (452 against 300), and this run's database failed routing, DRC
  and LVS through the stage fault above. The fix (e0e626b) has not been
  through a whole ``make signoff``; section 5 gives the re-run of rev B's
  last stages on this run's routed database.
- The surviving mutant of rev B's draw is 10 again; tests/mutant_proofs.sh
  (b4df0f1) proves it equivalent with a SAT run.


5 Re-run of rev B's last stages at e0e626b
==========================================

After the run, rev B's last stages were run again at e0e626b in a scratch
clone and build folder that held signoff-7's own rev B databases (placed
and routed) and rev A's final database: ``make`` of the ECO's final
database and GDS (the new extraction session, the threshold swap, the
stream), ``make views``, and ``signoff run`` on rev B's configuration
without ``--record``. It was not a whole ``make signoff``, and the scan
flush, four-state test and own checks were not run again on it.

The swap repeated signoff-7's (12 cells, 8 of rev A, setup +1.1 ps), and
the stream joined no path (0 warnings, against 8 in signoff-7).

::

    PASS  routing      6 of 6 items passed, 1144 s
    PASS  lvs          7 of 7 items passed, 390 s
    PASS  drc          3 of 3 items passed, 2321 s
    PASS  slack        36 of 36 items passed, 199 s
    PASS  electrical   13 of 13 items passed, 193 s
    OPEN  goals        2 of 3 items passed, 0 s
            fail eco_cells: 452 (at most 300)
    FAIL  record       17 of 19 items passed, 0 s
            fail eco_cells: 452, recorded as 431 (within 8.62)
            fail setup_slack_ns: 0.001105, recorded as -0.12787 (within 0.02)
    SIGNOFF FAIL dwm_top-revb (not signed off): 28 passed; failed: record; open: goals

Every check but two passed. The record check compared the figures with the
clone's runs/signoff.csv, which still held signoff-6's rev B rows; the
checkout's runs/signoff.csv now holds signoff-7's (452 cells, +1.1 ps),
which the figures match. The cell goal stays open. With those rows, rev B
at e0e626b is expected to end in SIGNOFF OPEN on the cell goal alone, which
a whole ``make signoff`` has not yet shown.
