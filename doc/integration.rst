==========================================
Ponderosa-DWM integration notes
==========================================

Ponderosa-DWM (``dwm_top``) is the inline deduplicating write-mirror engine of
one array controller. It sits between the write cache, the link to the
partner controller (through the PCIe Gen5 x8 non-transparent bridge), the
metadata engine and the host completion path. It is one hard block of
292.46 x 147.42 um in ASAP7, with its wide buses on the south edge, which
abuts the controller's data spine. The port behaviour is given in Ponderosa-DWM
interface, and the internal design in Ponderosa-DWM specification.


1 Clocks and resets
===================

The SoC provides two clocks and two resets, listed in the following table.

=============  ==========================================================
Input          Requirement
=============  ==========================================================
``clk``        1.0 GHz in functional mode, 100 MHz in scan shift
``apb_clk``    100 MHz, asynchronous to ``clk``, also 100 MHz in shift
``rst_n``      Active low, may assert and release asynchronously, low for
               at least 4 ``clk`` cycles with ``clk`` running
``apb_rst_n``  Active low, may assert and release asynchronously, low for
               at least 4 ``apb_clk`` cycles (40 ns) with ``apb_clk``
               running
``scan_en``    0 in functional mode, 1 in scan shift
=============  ==========================================================

The resets are independent and need no order. A core reset alone keeps the
APB registers, and an APB reset alone keeps the datapath running. After a core
reset the block waits 1,029 cycles before it sends its first INIT frame and
becomes ready only after the partner's reply and the metadata engine's SYNC
acknowledgment, so ingest resumes a little over 1 us after the reset at the
earliest.


2 Port timing
=============

The port budgets are the external part of the clock period, measured from the
clock at the block's pins. Every port is characterized with a
``BUFx2_ASAP7_75t_R`` driver and a 4 fF load, and the minimum external delay
is 0 everywhere. The budgets are given in the following table.

===================  =====================================================  ========  ========
Interface            Ports                                                  Dir       Budget
===================  =====================================================  ========  ========
Ingest               ``laneI_valid``, ``laneI_first``, ``laneI_data``,      in        400 ps
                     ``laneI_handle``
Ingest ready         ``laneI_ready``                                        out       400 ps
Link frames          ``link_tx_*``                                          out       450 ps
Acknowledgments      ``link_rx_*``                                          in        450 ps
Reference count      ``rc_req_valid``, ``rc_req_op``, ``rc_req_handle``,    out       550 ps
                     ``rc_req_target``
Reference count      ``rc_req_ready``, ``rc_ack_valid``, ``rc_ack_sync``    in        550 ps
Completions          ``cpl_*``                                              out       500 ps
APB                  ``apb_p*``                                             in, out   4 ns
===================  =====================================================  ========  ========

The reference-count budget is the widest because the metadata engine is
across the die. Every output leaves a flop and every input, except
``rc_req_ready``, enters one, so the block's own part of each path is short.
``rc_req_ready`` feeds the next-state logic of the request registers. The
resets and ``scan_en`` carry no budget.


3 Pins
======

The south edge carries 972 pins on M5, one on every fifth M5 track (0.24 um),
in this order west to east with each bus bit-ascending: ``lane0_*``,
``lane1_*``, ``link_tx_*``, ``link_rx_*``, ``rc_*`` and ``cpl_*``. The
ranges are given in Ponderosa-DWM specification, Pins. Each lane's pins sit
under its own segment buffer. The north edge carries the clocks, resets, APB
and scan pins (102 in all) over the center of the block.


4 Power and routing
===================

The block routes signals and supplies on M1 to M7 and leaves M8 and M9 free
over its whole area. Its supply pins are the M7 straps of its power grid (VDD
and VSS), which the SoC grid must strap on M8. The block meets a static drop
of 2% per rail (14 mV at 0.7 V) from its M7 pins, with the macros assumed at
4 mW per cache macro, 3 mW per buffer macro and 1.5 mW per completion macro.
The SoC's own drop down to M7 adds to this and must be budgeted separately.
The block's estimated power is 110 to 140 mW.


5 Partner controller
====================

The partner must keep to the following rules, which the link protocol
assumes:

- It replies to every INIT it receives with an INIT_REPLY that echoes the
  INIT's epoch, grants its whole receive buffer in beats (at most 65,535) and
  gives as base the INIT's sequence field less one. It replies only once its
  buffer is empty.
- It replies well within 1024 cycles of the INIT, and every message that
  follows a reply answers frames sent after that INIT.
- It accepts every beat sent within the credits it has granted, because the
  link has no ready. It returns credits only for beats it has freed, never
  more than it granted in total.
- It acknowledges with a cumulative ACK only frames it has stored, in
  sequence order.
- On a bad header or payload CRC it sends one CRC_ERROR with the frame's
  sequence number and drops every later frame until the next INIT.
- It discards a frame that an INIT follows before its eof, because a core
  reset can cut a data frame short.
- It sends unused message bits as 0 and message types 1 to 4 only.

A reference frame names an earlier data frame of the stream (``ref_handle``,
``ref_seq``). The partner has stored that frame unless it reported a CRC
error at or before it, and then it drops the reference frame too. In rev B
with ``CTRL.ACK_RULE`` set, a reference frame names only frames that the
partner has already acknowledged.


6 Metadata engine
=================

The metadata engine must keep to the following rules on the reference-count
port:

- It may hold ``rc_req_ready`` low for any time. ``rc_req_valid`` falls
  without a handshake only in a core reset, and that request was never
  issued.
- It acknowledges every request that it has accepted, in order, at most one a
  cycle and never before the request's handshake.
- It marks the acknowledgment of a SYNC request, and only that one, with
  ``rc_ack_sync`` = 1.
- When it accepts a SYNC, it drops every request that it has not yet
  acknowledged and sends no acknowledgment for them.

A NEW request (op 0) names the new copy by the segment handle in both fields.
A REF request (op 1) names the segment handle and, as target, the handle of
the stored copy that it references. Every frame issues exactly one request,
including a frame that later completes with ``cpl_error``.


7 Write cache and completions
=============================

The write cache presents segments of 16 beats on a valid and ready handshake,
with ``laneI_first`` and the handle on beat 0, and holds each beat until it is
accepted. After a core reset it starts again with a first beat. A segment in
progress at a core reset is lost and gets no completion.

The completion port has no ready, so the consumer must take one completion
every cycle. Completions leave in sequence order, which is the order of the
segments' final beats across both lanes, lane 0 first on a tie. ``cpl_error`` = 1 means that the
partner may not hold the copy and the write must be issued again.
``cpl_dedup`` = 1 marks a segment sent as a reference.


8 Test
======

The block has eight scan chains with their ports on the north edge.
``scan_in[i]`` and ``scan_out[i]`` belong to chain i. Chains 0 to 6 are on
``clk`` and chain 7 on ``apb_clk``. Each scan flop has only a QN output, so
data inverts at every stage along a chain. In shift mode ``scan_en`` is 1 and
both clocks run at 100 MHz. ``scan_en`` also opens every clock gate, so no
test-mode pin is needed.

The chain lengths after the restitch by clock leaf are given in the
following table. The four flops of the two reset synchronizers are left out
of the chains, because a chain must not drive a synchronizer's first stage
and the reset path must not depend on the shift data.

=========  ===========  ==============  ==============
Chain      Clock        Flops, rev A    Flops, rev B
=========  ===========  ==============  ==============
0 to 5     ``clk``      1,140           1,140
6          ``clk``      1,134           1,135
7          ``apb_clk``  172             174
=========  ===========  ==============  ==============

Rev B's three new flops join the chains next to the rev A flops of the
same function: ``u_cfg.ack_rule`` ahead of ``u_cfg.dedup_enable`` in chain
6, and ``u_apb.loop_ack_rule`` and ``u_apb.ack_rule`` ahead of
``u_apb.loop_dedup_enable`` and ``u_apb.apb_pready`` in chain 7.


9 Revisions
===========

Two revisions share the ports, pins, outline and macros. Rev A is the base
design. Rev B adds the acknowledgment rule of Ponderosa-DWM interface,
section 15, behind ``CTRL.ACK_RULE`` (bit 1, reset value 1). Software tells
them apart by ID, which reads 0x4457_4D0A in rev A and 0x4457_4D0B in rev B.
In rev A the ACK_RULE bit is reserved: it reads 0 and ignores writes.
CTRL resets to 0x0000_0001 in rev A and to 0x0000_0003 in rev B. With
``ACK_RULE`` cleared, rev B behaves as rev A at every port. The bit crosses
into the core together with DEDUP_EN, by the same request and acknowledge
of the configuration loop. Rev B is built by the ECO
stage from rev A's routed database, and both are built by ``make signoff``.

Rev A is the revision to instantiate, and it is signed off in the run of
record given in the README. Rev B is not signed off there. Its setup at
SS misses by 52.8 ps on the rule's paths into the window pointers and the
credit counter, and its ECO adds 408 cells against the 300 that the
specification allows. The README gives the figures.
Software must write CTRL by read-modify-write, so that a driver
written for rev A does not clear ``ACK_RULE`` in rev B.


10 Views
========

``make views`` writes the hand-off views of rev A under ``build/flow/views``
and ``make gds`` the layout, as listed in the following table. Rev B's
views and layout have the same names under ``build/flow/eco`` (the layout
as ``build/flow/eco/final.gds`` and the views under
``build/flow/eco/views``); ``make signoff-revb`` writes them, and
``make signoff`` writes those of both revisions. The platform
has one set of extraction rules, so the SPEF files of the three corners are
written from one extraction. Each timing model and each mode's constraints
come from an OpenROAD session of their own, since a session with several
corners loaded gives the fast model the slow clock-to-output delays.

=============================  =============================================
File                           Content
=============================  =============================================
``final.gds``                  Layout, streamed with the cell and macro GDS
``views/dwm_top.lef``          Abstract with pins and blockages
``views/dwm_top.v``            Netlist
``views/dwm_top_pg.v``         Netlist with supply connections
``views/dwm_top_slow.lib``     Timing model at SS
``views/dwm_top_typ.lib``      Timing model at TT
``views/dwm_top_fast.lib``     Timing model at FF
``views/dwm_top_slow.spef``    Parasitics for SS
``views/dwm_top_typ.spef``     Parasitics for TT
``views/dwm_top_fast.spef``    Parasitics for FF
``views/dwm_top_func.sdc``     Functional mode, as read by the flow
``views/dwm_top_shift.sdc``    Scan shift mode, as read by the flow
=============================  =============================================
