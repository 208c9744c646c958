=====================================================
rtl_restructuring: long paths of the first placement
=====================================================

1 Run
=====

The first placement of the full design (``build/flow/place.odb``, reports
``place_paths.rpt`` and ``place_endpoints.rpt``) was timed at SS 0.63 V
100 C in func mode with ideal clocks, 5% OCV, 30 ps uncertainty and scan
flops in place. It ended at a setup WNS of -3,468 ps. Its result queue has
eight slots, so it was built from RTL with an eight-entry window, before
commit 51603da set the depth to four.

The changes below start from commit 51603da and were committed as cdf18b8. Each
step was synthesized with the project's ORFS settings (``flow/config.mk``,
4 threads, own build folder) and timed in OpenSTA with the SS LVT and RVT
libraries, the three fakeram libraries and ``constraints/func.sdc``. That
netlist has no wires and plain DFFHQN flops, so its slack is higher than a
placed figure. Every path below was taken to at least 100 ps at that stage.
No port latency was changed.

2 Changes
=========

2.1 Header CRC
--------------

The header CRC-32C in ``link_tx`` was a byte loop over 28 bytes behind the
8:1 read of the frame queue, about 130 levels in one cycle. The header fields
are now read from the queue one stage earlier into a 120-bit register, and
the CRC is formed from that register in the matrix form of ``dwm_crc_pkg``
(``crc32c_data_matrix(28)`` and ``crc32c_data_offset(28)``). The header still
leaves at D+6, and the eof of a one-beat frame now follows bit 1 of the
registered kind.

2.2 Completion release
----------------------

The enables of the completion macros waited on three ripple compares in
``cpl_unit`` (errored range, partner ack, reference-count count) and on the
release decision. The three conditions are now flags for the current
``release_seq``, registered every cycle from next-state values: a 10-bit
count of reference-count acknowledgments ahead of ``release_seq``, the sign
of ack minus ``release_seq``, and the errored-range test. ``link_rx`` supplies
the value that ack will load, chosen by message type alone, with ``ack_load``
as a separate late select, and the next errored range (``error_valid_next``,
``error_end_next``). ``error_start`` needs no look-ahead because it is loaded
only while the link is up, when the range is not valid. The macro enables are
now a few gates after flops, and a completion still leaves two cycles after
its last condition.

2.3 Reference-count port
------------------------

``rc_req_ready`` went through the pop, the read pointer increment and the
occupancy subtract of ``rc_port``. The room flag is now computed for a pop
and for none and picked by the pop, and the read pointer loads a second
register that holds the pointer after a pop, through a clock gate enabled by
the pop. Without that register synthesis turned the pop into the carry-in of
the incrementer (90.9 ps in an intermediate run). The room rule is unchanged
(depth 16, two free entries), so decisions stall in the same cycles.

2.4 Ingest ready
----------------

``ingest_lane`` now forms the next ready value for no beat, a first beat and
a following beat from registered state, and ``lane_valid`` and ``lane_first``
pick among them.

2.5 Cache read
--------------

The F+3 path ran from the macro output through the tag compare, the way
select, a bank mux and a slot mux into ``fp_result_queue``. The lookup tag is
now registered in each ``fp_bank`` one cycle before the read, so the compare
no longer waits for the port select of the tag. The slot payload is taken
from the four bank outputs through a one-hot select that folds the bank and
port choice into one AND-OR, and the registered cache-hit flag of an entering
head is picked the same way. The decision stays at F+4.

3 Results
=========

The worst slack of each path is given in the following table, in ps. The
placed column is from ``build/flow/place.odb``, and the other two are the
synthesized netlists of commit 51603da and of the changed RTL.

=======================  ================================  ========  ========  ========
Path                     Worst endpoint                    Placed    51603da   Changed
=======================  ================================  ========  ========  ========
Header CRC               ``link_tx_data[255:224]``         -3,468    -3,337    +432
Completion macro enable  ``u_cpl`` macro ``ce_in``         -1,021    -859      +547
``rc_req_ready``         ``u_rc`` registers                -188      -134      +183
``lane0_valid/first``    ``u_lane0.lane_ready``            -81       +263      +310
``lane1_valid/first``    ``u_lane1.lane_ready``            +109      +305      +229
Cache read to slot       ``g_slot[*].fixed_reg``           -54       +196      +336
``macro_read`` group     ``head_cache_hit``                          +214      +272
``clk`` group            (worst of the group)              -3,468    -3,337    +144
=======================  ================================  ========  ========  ========

The worst endpoints of the placed run read as follows:

::

   u_link_tx.link_tx_data[226]$_DFF_P_/D   946.38 4414.64 -3468.25 (VIOLATED)
   u_cpl.g_macro[1].u_sram.u_macro/ce_in   920.00 1940.56 -1020.56 (VIOLATED)
   u_rc.rc_room$_SDFF_PP1_/D               938.12 1126.09  -187.97 (VIOLATED)

The same paths in the changed netlist read as follows:

::

   header_crc      432.0 ps  u_link_tx.link_tx_data[254]$_DFF_P_/D
   cpl_ce          546.7 ps  u_cpl.g_macro[0].u_sram.u_macro/ce_in
   rc_req_ready    182.5 ps  u_rc.rc_req_op[0]$_SDFFE_PP0P_/D

The synthesized size moved from 56,765 to 56,054 cells, with 7,725 flops
instead of 7,513 and 122 clock gates instead of 116.

4 Checks
========

Verilator lint with ``-Wall`` is clean. The bench passed all eleven runs
through ``signoff run --only design,bench`` after every step, with an ingest
figure of 100%. The three release flags were also compared, in a scratch copy,
against the previous combinational rule on every cycle of all eight tests
with seeds 1 to 3, including 843 cycles inside errored ranges, with no
mismatch.

5 Not checked
=============

The changed RTL was not placed, so the placed slack of every path is unknown.
ABC sees no input delays and folds ``lane*_valid``, ``lane*_first`` and
``rc_req_ready`` back into deeper cones, so the port paths keep only 180 to
310 ps at synthesis. In the placed run ``lane0`` lost about 340 ps between
synthesis and placement, so the port paths can still come out short. The
closest internal paths after the change are the new release flags
(``in_error`` +144 ps, ``covered`` +164 ps), the decide pointers (+156 ps) and
the frame counters (+157 ps). Hold, scan and formal equivalence were not run.


6 Second round
==============

6.1 Run
-------

Commit cdf18b8 was placed with ``make place`` (run place-4, in a build folder of its own)
and timed with the placement parasitics estimate at SS in func mode, with
ideal clocks, 5% OCV, 30 ps uncertainty and scan flops in place. It ended at
a setup WNS of -375.7 ps, a TNS of -325.4 ns and 1,719 failing endpoints.
Most of them were wire-dominated paths between the decide stage in the
center column and the queues at the south edge. The changes below were each
placed again with ``make place`` at 8 threads in a build folder of its own, and
the failing paths were binned by start and end register group.

6.2 Decision pushes
-------------------

The decision was formed late in the cycle and then selected the data and
enables of the frame queue (``link_tx``) and the reference-count queue
(``rc_port``) across the die, and it also waited on the room flags from those
units. Both directions crossed 100 um or more.

The pushes are now registered in ``decide`` and written into both queues and
into the completion macros one cycle later. ``link_tx`` issues a frame whose
entry is not yet written from the push register, and ``rc_port`` loads its
output register from it when no stored entry is older, so the header still
leaves at D+6 and the request at D+2. The completion unit uses the push
register as its record register, so a record is still written at D+1. Each
unit now returns three room flags (for none, one and two more entries), and
an inverted local copy of the push valids picks one in ``decide``. Synthesis
had merged a plain copy with the outgoing valids. A CRC error report also
frees the slots of data frames still in the push register.

The link state that gates a decision is one flop (``decide_enable``, the
LINK_UP state). The sequence counter keeps next_seq + 1 and next_seq + 2 in
registers of their own. With an adder behind the select, synthesis had made
decide1 the carry-in of the low byte (-303 ps into ``next_seq`` in the first
trial). A matched payload is stored as read and picked by the kind after the
register, so the hit flags no longer drive 64 select lines. Queue entries
take their data by the write pointer alone. The ``rc_port`` read is a
one-hot AND-OR with a registered empty flag, and ``link_tx`` reads the header
entry into a register one cycle earlier, because the queue entries are now
placed between ``decide`` and their unit.

6.3 Link message decode
-----------------------

The outstanding-range check of ACK and CRC_ERROR was a subtract followed by a
compare. Arithmetic of 16 bits maps to a carry chain of about 600 ps at SS, so
a first attempt that subtracted on the input register path failed at
-401 ps. The range (ack, next_seq - 1] is now tested as [A, N) with
A = ack + 1 in its own register, by three parallel compares of flops (x >= A,
x < N and the wrap A > N). N is taken from registered copies of next_seq,
next_seq + 1 and next_seq + 2, and the push valids pick the one that holds.
The lane ready register applies ``ingest_enable`` as its last gate.

6.4 Completion flags
--------------------

``release_seq`` + 1 and + 2 are registers, so the flags need no incrementer.
The errored-range flag uses equality with the start and the end of the range
instead of a range compare. This holds because a report is taken only for a
sequence number in the outstanding range, so ``release_seq`` is at or before
the start S, and it then steps through the range one record at a time. The
partner ack is given to the completion unit as a base and a flag for the
minus one of a CRC error report, and the flag shifts the compared sequence
number by one.

6.5 Smaller paths
-----------------

The drop pulses of the lanes are registered in ``cfg_sync`` before the
counter, so ``DROPPED`` counts one cycle later. The reset synchronizer and the
order queue paths were left to placement and passed after the changes above.
A second copy of the result queue read pointer was tried for the head field
selects. It was placed at -18.0 ps (``u_result`` to ``u_insert``) and was not
kept.

6.6 Results
-----------

The placed figures of commit cdf18b8 and of the changed RTL
(the same database as run place-5) are given in the following table.

=========================  ==============  ==============
Figure                     cdf18b8         Changed
=========================  ==============  ==============
Setup WNS                  -375.7 ps       +18.8 ps
Setup TNS                  -325.4 ns       0
Failing endpoints          1,719           0
Hold WNS (ideal clocks)    +12.2 ps        +11.4 ps
Cells (no taps or macros)  57,213          55,042
Utilization                54.4%           54.1%
=========================  ==============  ==============

The worst slack into each end group is given in the following table, in ps.
The start group of the worst path can differ between the two runs.

==============================  ========  ========
End group                       cdf18b8   Changed
==============================  ========  ========
``u_rc.g_entry``                -375.7    +149.6
``u_link_tx.g_entry``           -306.8    +285.7
``u_cpl.in_error``              -334.7    +108.3
``u_cpl.covered``               -272.9    +47.2
``u_link_rx.recovering``        -274.9    +61.2
``u_link_rx.state``             -258.2    +137.5
``u_lane0.lane_ready``          -216.6    +44.1
``u_cache.u_insert``            -234.9    +39.5
``u_decide`` (all)              -233.9    +37.0
``u_rc.rc_room``                -231.2    +25.6
``u_cache.u_result``            -201.8    +18.8
``u_cfg.dropped_count``         -71.1     +114.1
``u_cache.g_stage``             -36.1     +64.3
``u_rc.sync_sent_q``            -33.8     +237.6
==============================  ========  ========

The worst path of the changed RTL stays inside the result queue:

::

   Startpoint: u_cache.u_result.g_choice[0].g_head[0].slot[3]$_SDFFE_PP0P_
   Endpoint: u_cache.u_result.head_window_hit[0]$_DFF_P_
                                917.1   data arrival time
                                 18.8   slack (MET)

6.7 Checks and open items
-------------------------

Verilator lint with ``-Wall`` is clean, and the bench passed all eleven runs
through ``signoff run --only design,bench`` after every step, with an ingest
figure of 100%. The equality form of the errored-range flag rests on the
argument in 6.4 and on the two crcerror tests. It was not compared cycle by
cycle against the previous rule. The margin is small (+18.8 ps on the result
queue, +25.6 ps on ``rc_req_ready`` into ``rc_room``, about +40 ps on the
decide inputs) and rests on a placement estimate only. Clock tree, routing,
hold after CTS, scan, the shift mode and formal equivalence were not run. The
specification still says that the decision is registered into the queues at
D, while the queues are now written at D+1 from the push register. No port
timing changed.
