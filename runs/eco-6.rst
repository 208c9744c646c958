=====================================================
eco-6: threshold swap on the routed rev B database
=====================================================

1 Run
=====

The fifth attempt at rev B's decide cycle (eco-5, trial f, 22232c0) missed
setup by 22.9 ps at SS on six endpoints after its scratch route, all from
``u_decide.ack_seq_q[11]``. This record adds a scripted stage after the
ECO's detailed route, ``flow/eco_vt.tcl`` (3e74f62), and gives its result
on that same routed database (scratch folder, own extraction with the
platform's rules, as ``flow/final.tcl`` does). The release run signoff-7 built the
whole chain from a clean checkout of 3e74f62 and gave the same timing
figures (runs/signoff-7.rst).

2 The path after the route
==========================

The worst path after the route, read from the stage's own timing report,
ran from ``ack_seq_q[11]`` (a rev A SDFHx1 in ``u_decide``) through two
buffers of the ECO's repair that carry the bit about 100 um to the slot
compares (80 ps), the compare and the slot flag (eight new cells, all SL
but an AND2x2 of R and an INVx3 of L), and then into rev A's result-slot
match logic: a BUFx5 of L with 40 loads (75.3 ps, 122.8 ps slew) and an
OR2x2 of R behind it (108.0 ps). About 400 ps of the 850 ps path lies in
rev A's cells, which rev A timed with an earlier input.

Sizing the new cells only was tried first, with the resizer on the
extracted parasitics and every rev A cell held (``repair_timing`` with
buffering, cloning and pin swaps off). It gave -9.1 ps from -12.0 ps
after the new cells' swaps, with three cells upsized, and it would need a
legalization and a second detailed route. It was not kept.

3 The stage
===========

The platform's R, L and SL variants of a cell share one abstract (the LEF
macros differ only in the implant layer, compared for AND2x2 of R and SL),
so a swap between them moves no cell and no wire. The stage therefore
works on the routed database without a reroute:

1. every new combinational cell on a setup path within 10 ps at SS takes
   the SL variant of its master, in rounds until no such path is left or
   no candidate lies on them;
2. on paths still within 10 ps that pass through a new cell, the slowest
   rev A stage per path takes its SL variant, one per path and round;
   rev A's own paths are left as signed off;
3. the driver of any pin within 5 ps of the Liberty slew limit takes its
   SL variant;
4. a swapped cell on a hold path below 0 ps at SS or FF goes back.

Flops, clock gates, tie cells, fill and any cell on a clock net keep their
masters. Each swapped rev A cell is a resized cell, and the ECO's own
check now counts resized cells against the limit, as the specification's
ECO limit asks.

4 Result on the fifth attempt's route
=====================================

=================================  ==============  ==============
Figure (SS unless noted)           Routed          After the swap
=================================  ==============  ==============
Decide cycle (own)                 -4.5 ps         +25.2 ps
Setup WNS, func                    -22.9 ps        +1.1 ps
Setup TNS, func                    -67.8 ps        0
Hold WNS, SS / FF                  +23.8 / +7.9    +23.8 / +7.9 ps
Slew at ``_64781_/A``              319.1 ps        230.1 ps
Cells swapped, new / rev A         0 / 0           4 / 8
ECO check count (limit 300)        452             460
=================================  ==============  ==============

Setup WNS +1.1 ps is rev A's own worst path (``u_lane1.u_hash``), which
the stage does not touch. The swaps were four new cells (two AO22x2, an
AND2x2, an INVx3), seven rev A cells of the result-slot match logic
(``place3682`` BUFx5, ``_87711_`` OR2x2, three OA211x2, an AND2x2, a
NOR2x1) and, for slew, ``_64777_``, the OR3x1 that drives ``_64781_/A``.
No swap was taken back. ``signoff run --only frozen`` on this database
passed (7 of 7 items; placement and clock tree keep their except lists).
The ECO's own check gave 460 counted: 452 added, 0 moved, 8 resized.

The first form of the stage took rev A's stages on every path within the
margin, and so swapped a cell of rev A's own lane-1 hash path; the second
phase now takes only paths through a new cell. It also swapped a TIEHI
cell whose macro pins are constant; tie cells are now left out.

5 Not run and open
==================

- The stage's result here is on a scratch route of the fifth attempt
  routed at 8 threads; the make target routes at 4 threads. signoff-7's
  route gave the same figures before and after the swaps.
- The cell limit is still missed (460 counted against 300).
- Only timing, the frozen check and the ECO's own check were run on the
  scratch result; routing, DRC and LVS were not. In signoff-7 they failed,
  because this form of the stage wrote its database from the session that
  had extracted it (runs/signoff-7.rst, section 3). The extraction now runs
  in a session of its own (flow/eco_extract.tcl, e0e626b).
