==============================================================
signoff-6: both revisions from a clean checkout, in one run
==============================================================

1 Run
=====

``make signoff`` ran once, without a stop, in a fresh clone of commit
af3349b with build/ linked to an empty folder under /var/cache and 8
threads. The clone sat beside the project's locked limits, so the lock
check compared them this time. Rev A's part took 2 hours 48 minutes and rev
B's part 97 minutes, 4 hours 25 minutes in all, as listed in the following table.

========================  ==========  ===========================================
Stage                     Minutes     Result
========================  ==========  ===========================================
synth to place            11
cts                       6
groute, balance           12
route                     7
droute, extraction        44          0 violations
closure repair            3
closure reroute           40          attempt 1 DRT-1231 on
                                      ``u_decide.push1_crc[17]/D``, attempt 2 clean
polish to views           18
rev A signoff run         21          SIGNOFF PASS
rev A own scripts         6           scan 16 of 16, four-state 55 of 55,
                                      own checks 7 of 7
rev B synthesis           3
rev B patch to judgement  16          431 cells, judged +15.6 ps after global
                                      route, 2.5 minutes of it held (below)
rev B detailed route      34          first session, 0 router markers
rev B GDS and views       3
rev B signoff run         31          SIGNOFF FAIL (electrical; slack, goals open)
rev B own scripts         10          scan 16 of 16, four-state 55 of 55,
                                      own checks 6 of 7, ECO check fails
========================  ==========  ===========================================

The rev B ECO placement was held for 2.5 minutes (a SIGSTOP and SIGCONT on
its process) while a scratch detailed route of the next ECO finished, so
that the run's own route found the memory that it checks for. The pause
changes no result.

2 Rev A
=======

Rev A repeated signoff-5. The 14 figures that ``--record`` wrote to
runs/signoff.csv are equal to signoff-5's, and so are the figures below.

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        36 of 36 items passed, 224 s
    PASS  drc          3 of 3 items passed, 1135 s
    PASS  mutants      2 of 2 items passed, 1220 s
    SIGNOFF PASS dwm_top: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    scan_shift: 16 passed, 0 failed
    four_state: 55 passed, 0 failed
    own checks: 7 passed, 0 failed

The main figures are given in the following table.

===========================  ==================================
Item                         Result
===========================  ==================================
Setup WNS, func, SS          +1.1 ps
Hold WNS, func and shift, FF +7.9 ps
Setup WNS, shift, SS         +448.0 ps
Port skew, func, SS          27.6 ps for clk (limit 50 ps)
Clock pin slew, TT           26.6 ps (limit 60 ps)
Static IR drop               1.50%
Power, TT, workload          153.2 mW (131.4 mW in the macros)
Placed cells                 65,115 (54,841 synthesized)
Decide-cycle slack (own)     171.9 ps
===========================  ==================================

The four-state test now counts 55 items for rev A, one more than in
signoff-5, since the ID read was added to it at commit 4dce9fb.

3 Rev B
=======

Rev B is the fourth attempt at its decide cycle (runs/eco-5.rst, section 3),
which repairs the ECO's new nets after the incremental global route. The
verdict of its sign-off run was as follows, with ``make signoff`` ending
in exit status 2.

::

    FAIL  electrical   11 of 13 items passed, 153 s
            fail slew/func/SS: 1 pins over; worst _64781_/A 0.3237 ns (at most 0.32)
            fail slew/shift/SS: 1 pins over; worst _64781_/A 0.3237 ns (at most 0.32)
    OPEN  slack        35 of 36 items passed, 161 s
            fail setup/func/SS: -0.12787 ns (at least 0), u_cache.u_result.g_slot[2].fixed_reg[14]$_DFF_P_/QN
            to u_cache.u_insert.g_state[3].waiting_q$_SDFFE_PP0P_/D; 169 of 18241 endpoints miss, by 9.127 ns in all
    OPEN  goals        2 of 3 items passed, 0 s
            fail eco_cells: 431 (at most 300)
    SIGNOFF FAIL dwm_top-revb (not signed off): 26 passed; failed: electrical; open: slack, goals
    scan_shift: 16 passed, 0 failed
    four_state: 55 passed, 0 failed
    own checks: 6 passed, 1 failed
    eco check: FAIL, 1 failed

The figures are those of the scratch route of the same attempt in eco-5,
to the tenth of a picosecond: setup -127.9 ps at SS, own decide-cycle
check -98.5 ps. The judgement after global route had shown +15.6 ps,
because its estimate gave rev A's clock nets no parasitics. Setup passes
at TT (+150.0 ps) and FF (+211.9 ps), where eco-4 missed at TT by 137.4 ps.
The main figures are given in the following table.

===========================  ==================================
Item                         Result
===========================  ==================================
Setup WNS, func, SS          -127.9 ps, 169 endpoints
Setup WNS, func, TT / FF     +150.0 / +211.9 ps
Hold WNS, FF / SS            +7.9 / +24.9 ps
Setup WNS, shift, SS         +448.1 ps
Slew, SS                     one pin over, ``_64781_/A`` 323.7 ps
                             against 320 ps
Port skew, func, SS          27.4 ps for clk
Static IR drop               1.50%
Power, TT, workload          154.5 mW
Placed cells                 65,538
Cells added, moved           431 (3 flops, 59 repair cells,
                             3 hold buffers), 0 moved, 8 removed
Mutants                      29 of 30, 20 of 20 in control
Decide-cycle slack (own)     -98.5 ps (limit 0 ps for rev B)
===========================  ==================================

The slew pin is the only load of net ``_23244_``, driven by rev A's
``_64777_``. Neither cell is new, so the ECO's repair held the net, and
the slew rose with the input slew of ``_64777_`` after the patch. The
ECO's ``repair_design`` runs without the 10% slew margin of rev A's own
stages. In the fifth attempt's scratch route the same pin is at 319.1 ps
on the stage's own extraction.

The surviving mutant 10 of rev B's draw ties bit 8 of ``ack - frame`` to
0 at the A input of the compare ``16'(ack - frame) < 16'h8000`` in the
completion unit's ``covered_next``. A 16-bit value is below 8000h exactly
when its bit 15 is 0, so bit 8 cannot change the result, and the mutant is
equivalent by that argument (not by a proof run).

4 Not run and open
==================

- Rev B is not signed off: electrical (one slew pin), setup at SS and the
  cell goal fail, and signoff/pending lists all three with the own checks
  that measure them.
- The fifth attempt, committed at 22232c0 after this run had started, has
  not been through ``make signoff``.
- doc/layout.png was not drawn again, since the rev A database is the one
  that signoff-5 drew.
