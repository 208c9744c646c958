==============================================================
signoff-12: both revisions on the decide-column placement
==============================================================

1 Change
========

signoff-12 is the first run of the flow past placement since the
placement holds the 1,180 decide-cycle registers in the center column
(3e71c3b, runs/place-6.rst). It carries one change to the flow
(9ebf2f0): the threshold swaps of ``flow/swap.tcl`` and
``flow/eco_vt.tcl`` map a timing pin to its database instance through the
timer's handle (``pin_inst`` in ``flow/vt_swap.tcl``). At 90fddcd the swap
stage stopped ``make signoff`` at both revisions with ``invalid command
name "NULL"``, since a slew driver's name had brackets and the database
keeps them escaped. The mend was tried on a two-cell netlist with a
bracketed instance name before this run; here the swap stage ran on the
design and swapped 219 cells (section 3).

2 Run
=====

``make signoff`` ran in a fresh clone of 9ebf2f0 with build/ linked to an
empty folder under /var/cache, beside the project's locked limits, at 12
threads for rev A's stages and 8 for the ECO's, from 02:10. Rev A ran
without a stop through its stages, its sign-off run and the own scripts
(06:17). Rev B's patch ran from 06:17 to 06:45 and its route from 06:45;
the route was still in its optimization iterations at 07:48, with 866
router markers after the 10th of them. The run was then stopped by hand
during rev B's route, since the ECO's decide cycle after global route (-438.5
ps, section 4) could not come to 0 ps by the threshold swap, and the
session had no time left for rev B's sign-off run. Rev B therefore has no
routed database, no sign-off run and no own scripts in this run.

make ci passed in a clean clone of 9ebf2f0 in 1,115 s. The sign-off
command's record renewed rev A's rows of runs/signoff.csv; its rev B rows
are still those of signoff-11, since rev B had no sign-off run here.

The stages are listed in the following table, with the times of their
logs.

========================  ==========  ===========================================
Stage                     Minutes     Result
========================  ==========  ===========================================
synth to place            12          place WNS -58.6 ps (as in place-6)
cts                       8
groute, balance           19          wirelength 1,085,891 um, overflow 3,002
route                     15          setup +23.4 ps, hold FF +8.3 ps
droute, extraction        58          43,099 violations at the first pass, 0
                                      after 13 iterations
closure repair            6           setup +25.1 ps, hold FF +15.0 ps (own
                                      timing)
closure reroute           74          attempts 1 and 2 stopped on DRT-1231,
                                      attempt 3 clean
polish                    13          setup -246.4 ps, hold FF +12.3 ps
swap                      2           219 cells swapped, 20 for slew; setup
                                      -5.3 ps
final to views            7
rev A signoff run         26          SIGNOFF FAIL: slack, electrical
rev A own scripts         7           scan 16 of 16, four-state 55 of 55,
                                      own checks 5 of 7
rev B patch               28          decide cycle -438.5 ps after global
                                      route, 525 cells added
rev B route               63,         866 markers after 10 iterations
                          stopped
========================  ==========  ===========================================

3 Rev A
=======

Global routing ended with an overflow of 3,002 (M6 1,427, M4 770, M2 299,
M3 233), where signoff-9 had none, and 22% more wire. The congestion
report puts it along the column: horizontal overflow at x = 150 to 170 um
from y = 60 um to the north edge, where the column meets cache macro 4,
and at x = 130 to 150 um below the column down to the south edge, with
vertical overflow at the column's foot (x = 140 to 160 um, y = 50 to 70
um). Detailed routing still ended clean.

The closure reroute stopped twice on DRT-1231 (``u_decide.u_table``
``g_lane[0].g_slot[7].data_q[32]`` and ``_83520_``), and the third attempt
routed clean with the wires of 65 nets at both stuck pins removed. The
closure repair had left setup at +25.1 ps on its own timing before the
reroute; the polish stage read -246.4 ps (TNS -6.69 ns) after it. The
swap stage took that to -5.3 ps with 199 cells on the setup paths and 20
slew drivers given their SL variant.

The sign-off command failed two checks:

::

    FAIL  electrical   7 of 13 items passed, 285 s
            fail slew/func/SS: 149 pins over; worst _94708_/B 0.6424 ns (at most 0.32), _96024_/B 0.6422 ns (at most 0.32)
            fail slew/func/TT: 103 pins over; worst _94708_/B 0.5834 ns (at most 0.32), _96024_/B 0.5832 ns (at most 0.32)
            fail slew/func/FF: 67 pins over; worst _94708_/B 0.5581 ns (at most 0.32), _96024_/B 0.5579 ns (at most 0.32)
    FAIL  slack        35 of 36 items passed, 287 s
            fail setup/func/SS: -0.00533 ns (at least 0), u_lane1.in_data_q[142]$_DFF_P_/QN to u_lane1.u_hash.crc_term_q[20]$_DFF_P_/D; 1 of 18233 endpoints miss, by 0.00533 ns in all
    SIGNOFF FAIL dwm_top (not signed off): 26 passed; failed: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The shift mode repeats the func mode's slew figures. The worst slew pins
are the loads of lane 1's input registers (``u_lane1.in_data_q``, SDFHx1
QN outputs at about 40 fF, slew 520 to 580 ps) and of the placement
buffers behind them; the worst setup path starts at one of them. The
layout picture shows lane 1's hash placed as a strip at x = 140 to 200 um,
east of lane 1's input registers, so these nets run long. The swap stage
does not swap flops, and the closure repair found 65 slew violations and
upsized 3 buffers. Which step let these nets grow, and why the closure
repair left them, was not analyzed in this session.

The own checks failed twice:

::

    FAIL clock_latency  register spread clk slow 119.8, clk fast 85.9, apb_clk slow 5.5, apb_clk fast 4.3 ps, limit 100 ps
    FAIL decide_slack   slow setup 19.7 ps from u_cache.u_result.head_slot[1]$_DFF_P_/QN to u_decide.push0_crc[19]$_DFF_P_/D, worst of 647 cells, limit 150 ps
    own checks: 5 passed, 2 failed

The figures against signoff-9 are given in the following table (sign-off
command, on its own extraction).

===========================  ==================  ==================
Item                         signoff-9           signoff-12
===========================  ==================  ==================
Setup WNS, func, SS          +8.1 ps             -5.3 ps (1 endpoint)
Setup WNS, func, TT / FF     +133.9 / +203.1 ps  +154.1 / +220.0 ps
Hold WNS, FF (func, shift)   +9.9 ps             +12.3 ps
Setup WNS, shift, SS         +424.7 ps           +424.1 ps
Worst slew, SS               319.0 ps            642.4 ps (limit 320)
Clock pin slew, TT           27.1 ps             40.5 ps (limit 60)
Static IR drop               1.50%               1.50%
Power, TT, workload          153.0 mW            153.8 mW
Placed cells                 66,416              66,804
SLVT share (own)             1.26%               2.23%
Decide-cycle slack (own)     174.3 ps            19.7 ps (bar 150)
Clock latency spread (own)   62.0 ps             119.8 ps (bar 100)
===========================  ==================  ==================

4 Rev B
=======

The ECO's patch on this run's rev A database judged the decide cycle at
-342.4 ps before its setup repair, from ``u_decide.ack_seq_q[5]`` to
``u_decide.u_credit.credits[15]``, and at -438.5 ps after global route,
from ``u_cache.u_result.g_slot[2].fixed_reg[10]`` to
``u_decide.u_credit.credits[11]``, with 525 cells added (195 of them setup
repair buffers), 0 moved and 13 removed. On signoff-9's rev A database the
same ECO judged -107.4 ps after global route with 409 cells. Rev A's own
decide cycle on this database has 19.7 ps of slack, where signoff-9's had
174.3 ps, so the rule's added logic starts from a decide cycle that is
already near its limit.

5 Finding
=========

Holding the decide registers in the center column brought them together
(runs/place-6.rst), but on the routed database it made rev A worse on
every figure that it was meant to help: the decide cycle lost 155 ps,
the column's edges overflowed in global routing, the closure reroute
lost 271 ps, and rev B's decide cycle after global route is four times
further from 0 ps than on signoff-9's placement. Neither revision is
signed off at 9ebf2f0. signoff-9 (bb33f81) remains the last run in which
rev A passed.
