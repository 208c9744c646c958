==============================================================
signoff-9: both revisions on the frozen outline
==============================================================

1 Change
========

signoff-8 left two figures off their stated values: a die one row lower
than the outline fixed at RTL freeze (292.46 x 147.15 um), and rev B's ECO
at 461 added cells, above the 452 of the run before the port mends. This
run carries three changes to the flow.

- The floorplan takes the frozen core (538 rows of 0.27 um, 672 sites of
  0.432 um, 1.08 um margin) as given and only prints the utilization that
  results (4789199). The CI floorplan check holds the die to 292.46 x
  147.42 um. On signoff-8's placed database it fails with "die 292.46 x
  147.15 um (frozen 292.46 x 147.42)", and on this run's it passes.
- Rev B's ECO places a new cell that reads a result slot's stored number at
  that slot's register (740700c, runs/eco-7.rst).
- A swap stage between the polish stage and the final database
  (b61e374, bb33f81), described in section 3.

2 Run
=====

``make signoff-reva`` ran in a fresh clone of 69682b2 with build/ linked
to an empty folder under /var/cache and 8 threads, beside the project's
locked limits, from 21:52. An earlier attempt of the same commit had been
stopped by a restart of the machine after its closure stage, with the same
figures up to there. The polish stage ended below 0 ps of setup, so the
run was stopped before the final stage at 00:17. The swap stage was added
(b61e374), the clone was brought to it, and ``make signoff-reva`` went on
from the swap stage at 00:23. Make reran only that stage and the later
ones, since the content of every earlier stage's inputs was unchanged. The
sign-off run that followed failed the electrical check (section 3) and was
stopped at 00:57, after its routing check, together with rev B's patch,
which had started on that rev A database. The slew step was added
(bb33f81), and ``make signoff-reva`` went on again from the swap stage at
00:58.

So rev A's stages up to the polish stage ran at 69682b2, and the swap stage
and everything after it at bb33f81. The two commits differ only in the swap
stage, the final stage's input, rev B's swap helpers and the documents.

The stages are listed in the following table, with the times of their logs.

========================  ==========  ===========================================
Stage                     Minutes     Result
========================  ==========  ===========================================
synth to place            11          die 292.46 x 147.42 um, HPWL 540,885 um
cts                       10
groute, balance           11          wirelength 893,113 um, no overflow
route                     10
droute, extraction        54          26,316 violations at the first pass, 0 at
                                      the end
closure repair            3           setup +3.8 ps, hold +15.0 ps (own timing,
                                      decide cycle held to 850 ps)
closure reroute           32          attempt 1 clean
polish                    15          setup -12.2 ps, hold FF +9.9 ps
swap                      3           6 cells swapped, setup +8.3 ps
final to views            8
rev A signoff run         29          SIGNOFF PASS
rev A own scripts         9           scan 16 of 16, four-state 55 of 55,
                                      own checks 7 of 7
========================  ==========  ===========================================

3 Rev A
=======

The polish stage left setup at -12.2 ps at SS (TNS -18.5 ps) on three
endpoints, all fed by the input ``rc_req_ready``. The closure stage's hold
repair had put two buffers on that input path, ``hold13749`` and
``hold15534`` (79 ps between them at SS), which left the path to the read
gate of the rc unit (``u_rc.u_read_gate.u_icg/ENA``) a few ps of slack, and
the reroute took it below 0. The polish log and a timing report of the
endpoints within 5 ps on the polished database give:

::

    polish: closure        setup SS   -12.2 ps (TNS     -18.5), hold FF     9.9 ps (TNS       0.0)
    -12.2 rc_req_ready -> u_rc.u_read_gate.u_icg/ENA
    -6.3 rc_req_ready -> u_rc.stored_empty$_SDFF_PP1_/D
    3.7 rc_req_ready -> u_rc.rc_room[0]$_SDFF_PP1_/D

The new swap stage (``flow/swap.tcl``) reads the polished database with
its own extraction and gives the stage with the most delay on each path
within 5 ps of the limit the SL variant of its master, which has the same
abstract, so no cell or wire moves. A swap that takes a hold path below
5 ps goes back. It swapped ``hold15534``, ``_85808_`` and ``_81774_``
in one round and took setup to +8.3 ps.

The first sign-off run after it failed the electrical check, with five
pins over the 320 ps limit at SS on two long nets of placement buffers
(``net5745``, a BUFx5 with 8 loads over 62 um, and ``net4444``, a BUFx2
over 88 um). The project's own final report showed the same five pins.

::

    FAIL  electrical   11 of 13 items passed, 184 s
            fail slew/func/SS: 5 pins over; worst _92692_/A 0.3287 ns (at most 0.32), _92363_/A 0.3286 ns (at most 0.32)

The swap stage now also gives the driver of every pin within 5 ps of the
slew limit its SL variant (bb33f81), which swapped three drivers. The
sign-off run at bb33f81 passed every check.

::

    PASS  electrical   13 of 13 items passed, 282 s
    PASS  slack        36 of 36 items passed, 286 s
    PASS  drc          3 of 3 items passed, 1627 s
    PASS  mutants      2 of 2 items passed, 1733 s
    SIGNOFF PASS dwm_top: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    scan_shift: 16 passed, 0 failed
    four_state: 55 passed, 0 failed
    PASS outline        die 292.46 x 147.42 um (frozen 292.46 x 147.42), 43115.0 um2, ratio 1.984 (1.8 to 2.2), ...
    own checks: 7 passed, 0 failed

The figures against signoff-8 are given in the following table.

===========================  ==================  ==================
Item                         signoff-8           signoff-9
===========================  ==================  ==================
Setup WNS, func, SS          +24.9 ps            +8.1 ps
Setup WNS, func, TT / FF     +149.8 / +208.7 ps  +133.9 / +203.1 ps
Hold WNS, FF (func, shift)   +12.3 ps            +9.9 ps
Setup WNS, shift, SS         +425.9 ps           +424.7 ps
Worst slew, SS               not recorded        319.0 ps (limit 320)
Port skew, func, SS          31.6 ps             38.1 ps (limit 50)
Clock pin slew, TT           28.7 ps             27.1 ps (limit 60)
Static IR drop               1.53%               1.50%
Power, TT, workload          151.5 mW            153.0 mW
Synthesized cells            54,516              54,516
Placed cells                 64,707              66,416
Die                          292.46 x 147.15 um  292.46 x 147.42 um
SLVT share (own)             0.76% (491 cells)   1.26% (835 cells)
Decide-cycle slack (own)     176.0 ps            174.3 ps
Mutants                      30 of 30, 19 of 20  29 of 30, 19 of 20
===========================  ==================  ==================

The new survivor of the first draw is mutant 10, bit 8 of ``ack - frame``
tied at the input of the completion unit's compare, which
``tests/mutant_proofs.sh`` proves equivalent. The worst slew at SS is 1 ps
under the limit, on ``net5745`` after the swap of its driver.


4 Rev B
=======

Rev B's synthesis ran beside rev A's first sign-off run, and its patch
(4 threads) beside the second, from 01:09 to 01:38. The detailed route
followed rev A's part from 01:48 to 02:30 (0 router markers), then the
extraction, the threshold swap and the GDS to 02:34. The rev A cells that
the patch removes have new names on this database, so the frozen check's
exceptions were renamed (bc9eff0), and after the swap the pending rows
were given the figures below (3e8a95c). ``make signoff-revb`` then ran at
3e8a95c from 02:39, on the same databases.

The patch ran unchanged on the new rev A database. It proved rev A's hit
flags equal to the rev B match on all 512 inputs and 282 patched endpoints
equal to the netlist, placed 96 cells at the slot registers and added 400
cells: 313 of new logic, the 3 flops of ``CTRL.ACK_RULE`` and its
crossing, 82 repair buffers and 2 hold buffers, against 461 in signoff-8.
Its timing did not hold.

::

    eco: before setup repair, decide cycle -1035.3 ps from u_decide.ack_seq_q[8]$_DFF_P_/QN to u_decide.u_credit.credits[13]$_SDFF_PP0_/D
    eco: after global route, decide cycle -117.2 ps from u_decide.ack_seq_q[6]$_DFF_P_/QN to u_decide.g_pointer[3].pointer_q[0]$_SDFF_PP0_/D
    eco: 400 cells added, 0 moved, 0 resized, 14 removed
    eco_vt: routed     setup SS WNS  -174.0 ps TNS   -9850.2 ps, hold SS   17.9 ps, hold FF    8.3 ps, decide -121.3 ps ...
    eco_vt: rev A cells setup SS WNS   -78.1 ps TNS   -1721.6 ps, hold SS   17.9 ps, hold FF    8.3 ps, decide -78.1 ps ...
    eco_vt: 407 cells swapped to SL (401 of rev A), 0 taken back

On signoff-8's rev A database the same stage judged the decide cycle at
+23.0 ps after global route (runs/eco-7.rst). Here it judged -117.2 ps,
and the worst paths run from ``ack_seq_q`` and the result slots' stored
numbers through the rule to the window pointers and the credit counter.
doc/eco_region.png shows the added cells in five groups, in the channels
between the cache macros, over about 200 um. Why this placement costs the
rule about 140 ps more than the last one was not analysed further in this
run. The threshold swap gave 401 rev A cells on the failing paths their SL
variant, which recovered 96 ps but counts against the ECO limit as
resized cells, so the own cell check counts 801.

The sign-off run of rev B ended open on its two listed misses, and the
project's scripts as follows.

::

    PASS  frozen       7 of 7 items passed, 235 s
    OPEN  slack        35 of 36 items passed, 213 s
            fail setup/func/SS: -0.07812 ns (at least 0), u_cache.u_result.g_slot[3].fixed_reg[8]$_DFF_P_/QN to u_decide.g_pointer[1].pointer_q[1]$_SDFF_PP0_/D; 65 of 18239 endpoints miss, by 1.722 ns in all [open: ...]
    PASS  mutants      2 of 2 items passed, 2134 s
    OPEN  goals        2 of 3 items passed, 0 s
    SIGNOFF OPEN dwm_top-revb (not signed off): 27 passed; open: slack, goals; not applicable: antenna, rebuilt, levels, faults, record
    scan_shift: 16 passed, 0 failed
    four_state: 55 passed, 0 failed
    FAIL decide_slack   slow setup -78.1 ps from u_cache.u_result.g_slot[3].fixed_reg[8]$_DFF_P_/QN to u_decide.g_pointer[1].pointer_q[1]$_SDFF_PP0_/D, worst of 647 cells, limit 0 ps
    own checks: 6 passed, 1 failed
    FAIL size         801 counted: 400 added, 0 moved, 401 resized (limit 300), 14 removed, fill left out

The figures against signoff-8 are given in the following table.

===========================  ==================  ==================
Item                         signoff-8           signoff-9
===========================  ==================  ==================
Setup WNS, func, SS          +11.5 ps            -78.1 ps (65 endpoints)
Setup WNS, func, TT / FF     +151.8 / +210.3 ps  +133.5 / +202.9 ps
Hold WNS, FF / SS            +11.4 / +20.2 ps    +8.3 / +17.9 ps
Setup WNS, shift, SS         +425.0 ps           +426.2 ps
Slew, SS                     300.1 ps            319.0 ps (limit 320)
Port skew, func, SS          31.6 ps             37.9 ps
Power, TT, workload          152.7 mW            154.3 mW
Placed cells                 65,157              66,802
Cells added, moved           461, 0              400, 0 (14 removed)
Rev A cells resized (own)    21                  401
Mutants                      30 of 30, 20 of 20  29 of 30, 20 of 20
Decide-cycle slack (own)     +21.5 ps            -78.1 ps (limit 0 ps)
===========================  ==================  ==================

The survivor of the first draw is mutant 10, as in rev A. doc/layout.png
and doc/eco_region.png were made from this run's final DEFs by
``make layout-image`` and ``make eco-image``.


5 Not run and open
==================

- Rev B is not signed off. It misses setup at SS by 78.1 ps and the ECO
  limit (400 added, 801 in the own count). Its own decide-cycle and ECO
  cell checks fail. All four stand in signoff/pending.
- The cause of rev B's longer rule paths on this rev A placement was not
  analysed beyond the logged paths and the picture of the added cells.
- The run was not one uninterrupted ``make signoff``: rev A's make was
  stopped twice and resumed at the swap stage after each fix, and rev B's
  sign-off run used the renamed exceptions of bc9eff0 and the pending rows
  of 3e8a95c. No stage before the swap stage was repeated after its fix.
- No ECO or metal-change script became unused with this layout, and no
  metal ECO was made.
- ``make ci`` passed in a clean clone of bb33f81 (26 minutes). The commits
  after it change rev B's frozen exceptions, signoff/pending, documents
  and records only.
