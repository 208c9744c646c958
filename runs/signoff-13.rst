==============================================================
signoff-13: both revisions on the free placement again
==============================================================

1 Cause
=======

In signoff-12 the placement held the 1,180 decide-cycle registers FIRM in
the center column and placed their logic freely (3e71c3b). Lane 1's hash
then lay east of lane 1's column, at x = 153 to 205 um, while lane 1's
input registers stayed at x = 89 to 117 um beside their pins. Global
routing overflowed by 3,002 along the column, and rev A failed setup, slew
and two own checks (runs/signoff-12.rst).

The slew misses were traced stage by stage on signoff-12's databases, with
the flow's own extraction of each routed stage and the placement estimate
before it. Every figure below is at SS. The flow's final report lists the
same 149 pins as the sign-off command, worst ``_94708_/B`` at 642.4 ps.

- On the detailed-routed database 94 pins were over 320 ps, and only two
  of the 31 nets that end over the limit were among them (``net6304`` at
  342 ps and ``net6459`` at 335 ps). The 18 other nets that existed there,
  driven by lane 1's input registers, hash gates and placement buffers,
  were at 147 to 286 ps.
- The closure repair's ``repair_design`` found 65 nets over its target of
  288 ps (320 ps less its 10% margin) and buffered them. It timed the new
  buffers' output nets without wire (EST-0027), at 16 to 34 ps. After the
  reroute 11 of these nets were 204 to 289 um long and 354 to 550 ps.
- 18 nets under 288 ps were left alone by ``repair_design``, but
  ``repair_timing`` changed a cell on 17 of them, so the closure stage
  removed their wires and rerouted them. The incremental global route gave
  them far more guides than the first (``_03882_`` of
  ``u_lane1.in_data_q[64]``: 36 to 125), and the reroute followed them. That
  net grew from 63.6 um, 17.4 fF and 224 ps to 235.5 um, 44.6 fF and 617 ps.
- Upsizing ``place6304`` and ``place6459`` to BUFx12f could not help, since
  their slew comes from the wire (driver 19 and 29 ps, far loads 344 and
  343 ps).
- The polish stage repairs hold only, and the swap stage gives flops no SL
  variant, so no later stage mended these nets.

So the nets grew in the closure stage's reroute, in the overflowed region
below the column, and the closure repair judged new nets without wire.
That the detours come from the congestion is an inference; the congestion
map of the incremental route was not read. The weakness of the closure
repair lies in the flow and remains with any placement. It is listed in
the README.

2 Change
========

``flow/place.tcl`` is that of bb33f81 again, and the Makefile pins 8
threads for rev A's stages (6100a3f). The floorplan check in CI fails when
fewer than half of a lane hash's registers lie in its lane's column. It
fails lane 1 on signoff-12's placed database (31 of 198) and passes on
this run's (73% and 64%, runs/place-7.rst). The ECO flow is that of
signoff-11 (c2d3b5d) with the threshold swap's lookup of 9ebf2f0.

3 Run
=====

``make signoff`` ran in a fresh clone of 6100a3f with build/ linked to an
empty folder under /var/cache, beside the project's locked limits, at 8
threads for rev A's stages and for the ECO's, from 14:39, without a stop.
``make ci`` ran beside it for its first 17 minutes (8 threads, at lower
priority), and analysis runs of up to 6 threads after that. ``make ci``
passed in a clean clone of its own at 6100a3f in 1,043 s, and at 9a21993,
the commit of this record, in 1,357 s. The commits after 6100a3f change
documents and records only.

The stages are listed in the following table. Their times are taken from
the end times of their logs.

========================  ==========  ===========================================
Stage                     Minutes     Result
========================  ==========  ===========================================
synth to place            10          HPWL 540,884.8 um, setup WNS -45.5 ps
cts                       7
groute, balance           8           wirelength 893,113 um, no overflow
route                     8
droute, extraction        55          26,316 violations at the first pass, 0
                                      at the end
closure repair            3           setup +3.8 ps, hold FF +15.0 ps (own
                                      timing)
closure reroute           30          attempt 1 clean
polish                    16          setup -12.2 ps, hold FF +9.9 ps
swap                      2           3 cells swapped, 3 drivers for slew;
                                      setup +8.3 ps
final to views            5
rev A signoff run         25          SIGNOFF PASS
rev A own scripts         10          scan 16 of 16, four-state 55 of 55,
                                      own checks 7 of 7
========================  ==========  ===========================================

4 Rev A
=======

Rev A's rows of runs/signoff.csv and the figures of the table below equal
signoff-9's, and the placement's HPWL, the first detailed-route pass and
the closure, polish and swap figures are the same as there, so the flow at
8 threads repeats that run. Other figures of the report were not compared.
The sign-off run passed every check.

::

    PASS  electrical   13 of 13 items passed, 237 s
    PASS  slack        36 of 36 items passed, 239 s
    PASS  drc          3 of 3 items passed, 1370 s
    PASS  mutants      2 of 2 items passed, 1471 s
    SIGNOFF PASS dwm_top: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    scan_shift: 16 passed, 0 failed
    four_state: 55 passed, 0 failed
    PASS clock_latency  register spread clk slow 62.0, clk fast 50.9, apb_clk slow 11.3, apb_clk fast 9.1 ps, limit 100 ps
    PASS decide_slack   slow setup 174.3 ps from u_cache.u_result.head_slot[0]$_DFF_P_/QN to u_decide.push0_crc[13]$_DFF_P_/D, worst of 647 cells, limit 150 ps
    own checks: 7 passed, 0 failed

The figures against signoff-12 are given in the following table.

===========================  ==================  ==================
Item                         signoff-12          signoff-13
===========================  ==================  ==================
Setup WNS, func, SS          -5.3 ps             +8.1 ps
Setup WNS, func, TT / FF     +154.1 / +220.0 ps  +133.9 / +203.1 ps
Hold WNS, FF (func, shift)   +12.3 ps            +9.9 ps
Setup WNS, shift, SS         +424.1 ps           +424.7 ps
Worst slew, SS               642.4 ps            319.0 ps (limit 320)
Pins over the slew limit     149                 0
Port skew, func, SS          32.3 ps             38.1 ps (limit 50)
Clock pin slew, TT           40.5 ps             27.1 ps (limit 60)
Static IR drop               1.50%               1.50%
Power, TT, workload          153.8 mW            153.0 mW
Placed cells                 66,804              66,416
Global-route overflow        3,002               0
Decide-cycle slack (own)     19.7 ps             174.3 ps
Clock latency spread, SS     119.8 ps            62.0 ps
Own checks                   5 of 7              7 of 7
===========================  ==================  ==================

The worst slew is 1 ps under the limit, on ``_92692_/A`` of ``net5745``
after the swap of its driver, as in signoff-9.

5 Rev B
=======

Rev B's patch ran on this rev A database from 17:37, its route from 18:08
to 18:31 (0 router markers at the end), and its threshold swap, GDS, views
and sign-off run after it. The patch proved rev A's hit flags equal to the
rev B match on all 512 inputs and 282 patched endpoints equal to the
netlist.

::

    eco: before setup repair, decide cycle -1062.7 ps from u_decide.ack_seq_q[8]$_DFF_P_/QN to u_decide.u_credit.credits[13]$_SDFF_PP0_/D
    eco: setup repair added 90 buffers
    eco: after global route, decide cycle -92.9 ps from u_decide.ack_seq_q[6]$_DFF_P_/QN to u_decide.g_pointer[3].pointer_q[0]$_SDFF_PP0_/D
    eco: 408 cells added, 0 moved, 0 resized, 14 removed
    eco_vt: routed     setup SS WNS  -164.6 ps TNS   -6154.2 ps, hold SS   17.4 ps, hold FF    6.7 ps, decide -94.3 ps ...
    eco_vt: rev A cells setup SS WNS   -52.8 ps TNS   -2566.1 ps, hold SS   17.4 ps, hold FF    6.7 ps, decide -50.1 ps ...
    eco_vt: 69 cells swapped to SL (52 of rev A), 0 taken back
    OPEN  slack        35 of 36 items passed, 221 s
            fail setup/func/SS: -0.052825 ns (at least 0), u_decide.ack_seq_q[6]$_DFF_P_/QN to u_cache.u_insert.g_state[2].waiting_q$_SDFFE_PP0P_/D; 92 of 18239 endpoints miss, by 2.566 ns in all

The sign-off run of rev B ended open on its two listed misses, and the
project's scripts as follows.

::

    PASS  electrical   13 of 13 items passed, 220 s
    PASS  frozen       7 of 7 items passed, 210 s
    PASS  mutants      2 of 2 items passed, 2071 s
    OPEN  goals        2 of 3 items passed, 0 s
            fail eco_cells: 408 (at most 300)
    SIGNOFF OPEN dwm_top-revb (not signed off): 27 passed; open: slack, goals; not applicable: antenna, rebuilt, levels, faults, record
    scan_shift: 16 passed, 0 failed
    four_state: 55 passed, 0 failed
    FAIL decide_slack   slow setup -50.1 ps from u_decide.ack_seq_q[6]$_DFF_P_/QN to u_decide.g_pointer[1].pointer_q[1]$_SDFF_PP0_/D, worst of 647 cells, limit 0 ps
    own checks: 6 passed, 1 failed
    FAIL size         460 counted: 408 added, 0 moved, 52 resized (limit 300), 14 removed, fill left out

``make signoff`` ended with status 2 at 19:22, since rev B is not signed
off. The figures against signoff-11, the ECO on the same rev A placement,
are given in the following table.

===========================  ==================  ==================
Item                         signoff-11          signoff-13
===========================  ==================  ==================
Decide cycle after global    -107.4 ps           -92.9 ps
route (ECO's own)
Setup WNS, func, SS          -60.1 ps            -52.8 ps (92 endpoints)
Setup WNS, func, TT / FF     +133.5 / +202.9 ps  +133.5 / +202.7 ps
Hold WNS, FF / SS            +6.7 / +17.5 ps     +6.7 / +17.4 ps
Worst slew, SS               319.0 ps            319.0 ps (limit 320)
Cells added, removed         409, 14             408, 14
Rev A cells resized (own)    51                  52
Decide-cycle slack (own)     -58.4 ps            -50.1 ps (limit 0 ps)
Mutants                      29 of 30, 20 of 20  30 of 30, 20 of 20
===========================  ==================  ==================

6 Placement trials for rev B
============================

Beside the run, the ECO's decide cycle was estimated before the detailed
route on rev A placements, in a scratch clone that is not part of the
tree. Rev A went through placement, clock tree, global route, balance and
the route stage's repair at 4 threads, a SPEF was written from the global
route's parasitics, and ``flow/eco.tcl`` ran on that database. On this
run's placement the estimate gave -62.3 ps after the ECO's global route,
against -92.9 ps in the run, so it reads about 31 ps optimistic here. That
is one calibration point.

=====================================  ============  ========  ============  ========
Rev A placement                        Overflow      Latency   ECO decide    Cells
                                                     spread    cycle (est.)  added
                                                     (balance)
=====================================  ============  ========  ============  ========
free (this run)                        0             40.7 ps   -62.3 ps      396
``ack_seq_q`` moved to the result      0             87.1 ps   not reached   -
slots' mean after placement
as above, with the credit counter,     155           126.8 ps  +30.3 ps      401
``next_seq`` and the window pointers
held mid-column during placement
=====================================  ============  ========  ============  ========

The third trial keeps the rule's paths within x = 123 to 175 um, and its
worst rev B endpoint moves to the insert state, fed by
``u_cpl.release_seq`` across 128 um. Its rev A latency spread after the
balance stage is over the own bar of 100 ps, and none of the trials was
routed or signed off.

7 Not run and open
==================

- Rev B is not signed off. It misses setup at SS by 52.8 ps and the ECO
  limit (408 added, 460 in the own count). Its own decide-cycle and ECO
  cell checks fail. All four stand in signoff/pending.
- The weakness of the closure stage in section 1 remains. This placement
  passes the slew limit with 1 ps to spare.
- The congestion map of signoff-12's incremental global route was not
  read, and which step removed the wire of ``_03596_`` was not found.
- No ECO or metal-change script became unused with this layout, and no
  metal ECO was made. The decide-column hold of 3e71c3b is in the history
  only.
