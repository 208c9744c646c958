==========================================
Ponderosa-DWM interface
==========================================

This document gives what is seen at the ports and registers of ``dwm_top``,
cycle by cycle. Cycle numbers count rising edges of ``clk`` unless an APB
cycle is named. A transfer on a port "in cycle t" means that it is on the port
during cycle t and sampled at the rising edge that ends it.

Every output is driven straight from a flop or a constant. Every input goes
first to a flop, except ``rc_req_ready``, which feeds the next-state logic of
the ``rc_req_*`` output registers, the APB inputs, which reach their
registers through the address decode, and the two resets, which enter their
synchronizers.


1 Ports
=======

The ports are listed in the following table in declaration order. A reset
value of "none" marks a data output that is defined only while its
qualifying valid or phase signal is asserted.

=================  ===  =====  ===========  =====  ====================================================
Port               Dir  Width  Clock        Reset  Description
=================  ===  =====  ===========  =====  ====================================================
``clk``            in   1                          Core clock, 1.0 GHz
``rst_n``          in   1      async               Core reset, active low
``apb_clk``        in   1                          APB clock, 100 MHz, asynchronous to ``clk``
``apb_rst_n``      in   1      async               APB reset, active low
``scan_en``        in   1      static              1 in shift mode, test enable of every clock gate
``scan_in``        in   8      see 10              Scan chain inputs, unused in the RTL
``scan_out``       out  8      see 10       0      Scan chain outputs, tied to 0 in the RTL
``lane0_valid``    in   1      ``clk``             Lane 0 beat valid
``lane0_first``    in   1      ``clk``             Beat 0 of a segment
``lane0_ready``    out  1      ``clk``      0      Lane 0 accepts a beat
``lane0_data``     in   256    ``clk``             Beat data
``lane0_handle``   in   24     ``clk``             Host handle, sampled with the first beat
``lane1_valid``    in   1      ``clk``             As lane 0
``lane1_first``    in   1      ``clk``             As lane 0
``lane1_ready``    out  1      ``clk``      0      As lane 0
``lane1_data``     in   256    ``clk``             As lane 0
``lane1_handle``   in   24     ``clk``             As lane 0
``link_tx_valid``  out  1      ``clk``      0      Link beat valid
``link_tx_sof``    out  1      ``clk``      0      Header beat, 0 whenever ``link_tx_valid`` is 0
``link_tx_eof``    out  1      ``clk``      0      Last beat of a frame, 0 whenever ``link_tx_valid`` is 0
``link_tx_data``   out  256    ``clk``      none   Beat data
``link_rx_valid``  in   1      ``clk``             Partner message valid
``link_rx_data``   in   64     ``clk``             Partner message
``rc_req_valid``   out  1      ``clk``      0      Reference-count request valid
``rc_req_ready``   in   1      ``clk``             Metadata engine accepts the request
``rc_req_op``      out  2      ``clk``      0      0 NEW, 1 REF, 2 SYNC
``rc_req_handle``  out  24     ``clk``      none   Handle of the segment
``rc_req_target``  out  24     ``clk``      none   Handle whose count changes
``rc_ack_valid``   in   1      ``clk``             Acknowledges the oldest unacknowledged request
``rc_ack_sync``    in   1      ``clk``             Marks the acknowledgment of a SYNC request
``cpl_valid``      out  1      ``clk``      0      Completion valid, one cycle per frame
``cpl_lane``       out  1      ``clk``      0      Lane of the segment
``cpl_dedup``      out  1      ``clk``      0      1 for a reference frame
``cpl_error``      out  1      ``clk``      0      1 for a frame in an errored range
``cpl_handle``     out  24     ``clk``      none   Host handle of the segment
``apb_psel``       in   1      ``apb_clk``         APB select
``apb_penable``    in   1      ``apb_clk``         APB enable
``apb_pwrite``     in   1      ``apb_clk``         APB write
``apb_paddr``      in   12     ``apb_clk``         APB address, bits 11 to 2 decoded
``apb_pwdata``     in   32     ``apb_clk``         APB write data
``apb_prdata``     out  32     ``apb_clk``  none   APB read data
``apb_pready``     out  1      ``apb_clk``  0      1 in every cycle out of APB reset
``apb_pslverr``    out  1      ``apb_clk``  0      1 for an unmapped address
=================  ===  =====  ===========  =====  ====================================================


2 Ingest lanes
==============

2.1 Handshake and framing
-------------------------

A beat is accepted in a cycle in which ``laneI_valid`` and ``laneI_ready``
are both 1. The source must hold a beat, with its ``first`` flag, data and
handle, until it is accepted. A segment is 16 beats. ``laneI_first`` marks
beat 0, and ``laneI_handle`` is sampled only with it.

After a core reset and after the 16th beat of a segment, the lane is idle. In
that state a beat without ``first`` is accepted and dropped without a trace.
A first beat while the lane is inside a segment cuts that segment short. The
partial segment is discarded with no frame and no completion, DROPPED counts
it, and the first beat starts a new segment.

2.2 Byte order
--------------

Segment byte k (0 to 511) is carried in beat k / 32 (integer division), in
bits 8(k mod 32) + 7 to 8(k mod 32) of ``laneI_data``. Data beats on
``link_tx_data`` use the same order.

2.3 Ready
---------

``laneI_ready`` is registered. Its value in cycle t+1 is 1 only when the
ingest enable holds in cycle t and one of these holds after cycle t:

- the lane is inside a segment with beats still to come, counting a beat
  accepted in cycle t,
- the lane has a free segment slot after the allocation and the frees of
  cycle t.

The ingest enable holds when the core is out of reset, the cache clear has
finished, the link is up, the reference-count SYNC has been acknowledged and
no CRC-error recovery is running. Each lane has eight slots. A slot is taken
by a first beat outside a segment and freed as follows:

- a reference frame frees its slot in cycle D+1, where D is its decision
  cycle, so ready can return in D+2,
- a data frame frees its slot three cycles before its eof beat is on
  ``link_tx`` (H+13 for a header in cycle H), so ready can return in H+14,
- a data frame dropped by recovery frees its slot in the cycle after the
  drop, while the lanes are not ready.


3 Fingerprints and CRCs
=======================

Three checks are computed over byte sequences in the byte order of section
2.2, least significant bit of each byte first. They are defined in the
following table.

==================  ========================  ====  ==========  ==========  ==================
Value               Polynomial                Refl  Init        Xorout      Check "123456789"
==================  ========================  ====  ==========  ==========  ==================
Fingerprint         CRC-64/XZ,                yes   all ones    all ones    0x995DC9BBDF1939FA
(64 bits)           0x42F0E1EBA9EA3693
Payload CRC         CRC-32C,                  yes   all ones    all ones    0xE3069283
(32 bits)           0x1EDC6F41
Header CRC          CRC-32C over header       yes   all ones    all ones    0xE3069283
(32 bits)           bytes 0 to 27
==================  ========================  ====  ==========  ==========  ==================

The fingerprint and payload CRC cover the 512 bytes of the segment. The
fingerprint fp gives bank = fp[1:0], set = fp[9:2] and tag = fp[32:10]. Known
values for three segments are given in the following table.

======================  ====================  ====  ===  ========  ============
Segment (byte k)        Fingerprint           Bank  Set  Tag       Payload CRC
======================  ====================  ====  ===  ========  ============
0x00                    0x6992EB22AC5BFC6C    0     27   0x2B16FF  0x30FCEDC0
k mod 256               0xD238C71341928567    3     89   0x5064A1  0xAE10EE5A
0xFF                    0x4F4E359C5990AE53    3     148  0x16642B  0x5BD99297
======================  ====================  ====  ===  ========  ============


4 Link out
==========

4.1 Beats and frames
--------------------

``link_tx_valid`` marks a beat, ``link_tx_sof`` a header and ``link_tx_eof``
the last beat of a frame. The link has no ready. Three frame kinds are sent:

- a data frame is a header beat and 16 data beats, with eof on the 16th data
  beat, and data beat b is beat b of the segment, unchanged,
- a reference frame is one header beat with sof and eof,
- an INIT frame is one header beat with sof and eof.

Frames leave back to back with no idle beat between them, data and reference
frames in sequence order. A data frame costs 17 credits and a reference frame
one, taken at the decision. INIT frames cost none.

4.2 Header
----------

Header byte j is bits 8j+7 to 8j of ``link_tx_data``, and every field is
little-endian. The fields of a data or reference header are given in the
following table.

==========  ==============  =====================================================
Bits        Field           Content
==========  ==============  =====================================================
3:0         kind            1 data, 2 reference, 3 INIT
4           lane            Lane of the segment
7:5         0
23:8        seq             Sequence number of the frame
47:24       handle          Host handle of the segment
71:48       ref_handle      Handle of the matched entry, 0 in a data frame
87:72       ref_seq         Sequence number of the matched entry, 0 in a data frame
119:88      payload CRC     CRC-32C of the segment, in both kinds
223:120     0
255:224     header CRC      CRC-32C of bytes 0 to 27
==========  ==============  =====================================================

An INIT header holds kind 3 in bits 3 to 0 and zeros in bits 7 to 4. Bits 23
to 8 carry ``next_seq``, the number that the next data or reference frame
will use, and bits 31 to 24 the epoch. Bits 223 to 32 are 0, and bits 255 to
224 hold the header CRC. An INIT uses no sequence number.

Three example headers are given in the following table. Bytes 0 to 27 are
shown in hex in groups of four, byte 0 first, and the header CRC follows as a
32-bit value.

================================  ===========================================================  ==========
Frame                             Bytes 0 to 27                                                Header CRC
================================  ===========================================================  ==========
Data, lane 0, seq 0, handle 1,    01000001 00000000 000000c0 edfc3000 00000000 00000000        0x8B0115B1
zero segment                      00000000
Reference, lane 1, seq 1,         12010002 00000100 000000c0 edfc3000 00000000 00000000        0x1D463785
handle 2, ref_handle 1,           00000000
ref_seq 0, zero segment
INIT, ``next_seq`` 0, epoch 0     03000000 00000000 00000000 00000000 00000000 00000000        0x141B2CC4
                                  00000000
================================  ===========================================================  ==========

4.3 Timing
----------

The header of a frame decided in cycle D is on ``link_tx`` in cycle D+6 when
``link_tx`` is idle. Otherwise it follows in the cycle after the last beat of
the frame before it. Data beat b of a frame whose header is in cycle H is in
cycle H+1+b, and its eof is in H+16.


5 Link in
=========

A message is one beat of ``link_rx_data`` with ``link_rx_valid``, and bits
3 to 0 give its type. Bits not named below must be sent as 0 and are ignored.
The messages are listed in the following table.

====  ===========  ======================================  ======================================
Type  Name         Fields                                  Taken when
====  ===========  ======================================  ======================================
1     ACK          31:16 cumulative acknowledgment a       Link up, a in the outstanding range
2     CREDIT       31:16 beats returned                    Link up
3     CRC_ERROR    31:16 sequence number S of a bad frame  Link up and not recovering, S in the
                                                           outstanding range
4     INIT_REPLY   15:8 epoch, 31:16 credit grant,         Waiting for a reply, epoch equal to
                   47:32 acknowledgment base               that of the last INIT sent
====  ===========  ======================================  ======================================

The outstanding range is (ack, ``next_seq`` - 1] modulo 2^16, so x lies in
it when (x - ack - 1) mod 2^16 < (``next_seq`` - ack - 1) mod 2^16. It holds
every decided frame not yet acknowledged, sent or not. A message of any other
type, or one that is not taken, is ignored and counted nowhere.

A taken message acts as follows:

- ACK sets ack to a, so every frame up to a counts as stored by the partner.
- CREDIT adds the returned beats to the 16-bit credit count, which saturates
  at 65,535.
- CRC_ERROR sets ack to S - 1 and starts recovery (section 6.3).
- INIT_REPLY sets the credit count to the grant and ack to the base, and the
  link is up. The partner sends as base the INIT's ``next_seq`` - 1.

A message on the port in cycle R is checked in cycle R+1 against the state of
that cycle and takes effect from cycle R+2. Credits returned in cycle R can be
used by a decision in R+3, an acknowledgment in R+2 can release a completion,
and a reply in R makes the link up from R+2.


6 Link initialization, retry and recovery
=========================================

6.1 Initialization
------------------

Cycle 0 is the first cycle after a core reset. The link is down, and the
controller runs the retry timer as if an INIT header had been sent in cycle 0.
The first INIT header (epoch 0, ``next_seq`` 0) is on ``link_tx`` in cycle
1029, and the block then waits for the reply. No reply is taken before cycle
1024. After the reply the acknowledgment is 0xFFFF, so nothing is outstanding.

6.2 Retry
---------

If no reply of the current epoch is taken by cycle H+1023, where H is the
cycle of the INIT header, the epoch rises by one (modulo 256) in cycle H+1024
and the next INIT header is on ``link_tx`` in cycle H+1029. A reply is
therefore taken only if it is on ``link_rx`` by cycle H+1022. A reply to an
earlier epoch, and any reply while the link is up, is ignored.

6.3 CRC-error recovery
----------------------

Let R be the cycle in which a CRC_ERROR for frame S is on ``link_rx``. The
report is taken in R+1, and decisions of that cycle are the last. E is
``next_seq`` from cycle R+2, and frames S to E-1 form the errored range. The
steps are listed in the following table.

=============  ===============================================================
Cycle          Step
=============  ===============================================================
R+1            Report taken, last decisions, ack set to S-1
R+2            Link down and recovering, ``laneI_ready`` 0 from R+2, frames
               not yet started are dropped
R+3            Errored range known to the completion unit, slots of dropped
               data frames free, cache clear starts (one word a cycle),
               CLEARING is 1 from here to R+258
R+2 to R+22    Frames started before R+2 finish. Their headers are on the
               port by R+6, and the last eof is by R+22.
R+258          Last word of the clear written
Q              First cycle, from R+259, in which the clear is done and
               ``link_tx`` is idle. The epoch rises by one.
Q+6            INIT header with ``next_seq`` = E, then the retry of 6.2
Z              Decisions resume
Z+1            ``laneI_ready`` can return
=============  ===============================================================

Every frame whose header is on ``link_tx`` by cycle R+6 is sent in full, and
no other frame decided before the report is sent. Z is the later of two
cycles: the cycle in which the completion of frame E-1 is on the ``cpl``
port, and R'+3, where R' is the cycle of the INIT_REPLY. Frames before S
complete as usual, and frames S to E-1 complete with ``cpl_error`` = 1 once
their reference-count acknowledgments arrive. A second CRC_ERROR during
recovery is ignored. After recovery ``next_seq`` continues from E. Segments
still waiting in the lanes miss the cache, which was cleared, and can still
match a segment decided after the recovery.


7 Reference-count port
======================

``rc_req_valid`` is held, with its fields unchanged, until the cycle in which
``rc_req_ready`` is 1. The next request can follow in the next cycle. One
request is issued per frame, in sequence order. Its fields are given in the
following table.

=======  ====  ===================  ======================
Frame    op    ``rc_req_handle``    ``rc_req_target``
=======  ====  ===================  ======================
Data     0     Segment handle       Segment handle
Ref      1     Segment handle       ``ref_handle``
SYNC     2     0                    0
=======  ====  ===================  ======================

After a core reset the first request is a SYNC, on the port from cycle 1. The
request of a decision in cycle D is on the port from cycle D+2 at the
earliest, and otherwise in the cycle after the previous handshake.

``rc_ack_valid`` acknowledges requests in order, at most one a cycle. An
acknowledgment is ignored until one with ``rc_ack_sync`` = 1 arrives in the
cycle of the SYNC handshake or later. That one marks the block as
synchronized and is not counted for any frame. A later acknowledgment with
``rc_ack_sync`` = 1 is ignored. The metadata engine drops every request that
it has not acknowledged when it accepts the SYNC, so a marked acknowledgment
from the handshake cycle on belongs to this SYNC or an older one, and every
later unmarked one belongs to a request issued after the SYNC. An
acknowledgment in cycle X counts from cycle X+2. Acknowledgments are counted
and not checked, so one that arrives before its request has been handshaken
is credited to the oldest request without one.


8 Completions
=============

``cpl_valid`` is 1 for one cycle per frame, with ``cpl_lane``, ``cpl_dedup``
(1 for a reference frame), ``cpl_error`` and ``cpl_handle``. There is no
ready. Completions leave in sequence order, at most one a cycle.

A frame is released when three conditions hold: its decision is recorded,
its reference-count acknowledgment has been counted, and the partner's ack
covers it or it lies in the errored range. A frame is covered when it is not
in the outstanding range. Its completion is on the port two cycles after the
cycle in which the last condition holds, that is four cycles after the
``rc_ack_valid`` or ACK message that completed it. Two things delay it:

- the previous frame's completion, since each completion follows the one
  before by at least one cycle,
- a completion record written to the same macro, one cycle for each such
  write. Records are written in cycle D+1 to macro seq[0], so a cycle with
  two decisions blocks both macros.


9 APB
=====

9.1 Transfers
-------------

The APB slave has no wait states. A transfer has a setup phase (``apb_psel``
1, ``apb_penable`` 0) and then an access phase (``apb_penable`` 1). It
completes at the end of the first access-phase cycle with ``apb_pready`` = 1.
A write takes effect at that edge. ``apb_prdata`` and ``apb_pslverr`` are
loaded at the end of every cycle in which ``apb_psel`` is 1 and the transfer
does not complete, so both are valid in the completing cycle.

``apb_pready`` is 1 in every cycle out of APB reset. It is 0 from the third
rising edge of ``apb_clk`` after ``apb_rst_n`` falls (section 12.1) to the
end of APB cycle 0, where cycle 0 is the first cycle after the internal reset
releases. An access started while the APB side is in reset waits with
``apb_pready`` = 0 and completes in APB cycle 1. A setup phase in cycle 0 also
completes in cycle 1.

Address bits 11 to 2 are decoded, and bits 1 and 0 are ignored. An unmapped
address sets ``apb_pslverr`` in the completing cycle, reads as 0 and ignores
a write. Writes to read-only registers and to reserved bits are ignored
without an error.

9.2 Registers
-------------

The registers are listed in the following table. The counters and STATUS are
snapshots taken through the crossing loop (section 9.3), and the counters
count from the last core reset.

=======  ===========  ======  ===========  ============================================
Address  Name         Access  Reset        Fields
=======  ===========  ======  ===========  ============================================
0x000    ID           RO      0x4457_4D0A  Identification, 0x4457_4D0B in rev B
0x004    CTRL         RW      0x0000_0001  [0] DEDUP_EN, [1] ACK_RULE in rev B
                                           (reserved and read as 0 in rev A),
                                           other bits 0. Rev B resets to
                                           0x0000_0003. Write it by
                                           read-modify-write.
0x008    STATUS       RO      0x0000_0000  [0] LINK_UP, [1] CLEARING,
                                           [2] RECOVERING, [3] RC_SYNCED
0x00C                                      Unmapped
0x010    DATA_FRAMES  RO      0x0000_0000  Data frames decided, 32 bits, wraps
0x014    REF_FRAMES   RO      0x0000_0000  Reference frames decided, 32 bits, wraps
0x018    CRC_ERRORS   RO      0x0000_0000  CRC error reports taken, 32 bits, wraps
0x01C    DROPPED      RO      0x0000_0000  Segments cut short, both lanes, 32 bits,
                                           wraps
=======  ===========  ======  ===========  ============================================

``DEDUP_EN`` = 0 sends every segment as a data frame and leaves the cache and
window untouched. ``ACK_RULE`` = 1 in rev B sends a cache hit on an entry
that the partner has not yet acknowledged, and every window hit, as a data
frame (Ponderosa-DWM specification, Revision B provision). LINK_UP is 1 from
the reply until the next CRC error report or core reset, CLEARING during the
cache clear, RECOVERING from the CRC error report until decisions resume, and
RC_SYNCED once the SYNC acknowledgment has been taken.

Software must write CTRL by read-modify-write. A driver written for rev A
that writes 0x0000_0001 to set ``DEDUP_EN`` clears ``ACK_RULE`` in rev B.

9.3 Configuration and status crossing
-------------------------------------

One handshake loop carries CTRL to the core and the counters and STATUS back.
At the rated clocks the loop turns every three ``apb_clk`` cycles, because the
core's answer reaches the APB side's synchronizer at most about 6 ns after
the ``apb_clk`` edge that asked for it. At each turn the APB side takes a
snapshot of all five status values together and sends the current CTRL
value. A CTRL write is used by decisions at most 60 ns after the edge that
completed it, and a read returns values at most 60 ns old. The 60 ns are
counted from the cycle in which a count or flag takes its new value, at most
four cycles after its event. DATA_FRAMES
and REF_FRAMES hold the new value from D+2 for a decision in D, CRC_ERRORS
from R+3 for a report on ``link_rx`` in R, and DROPPED from A+4, where A is
the cycle in which the first beat that cuts a segment is accepted.

The loop keeps turning during a core reset, so a read returns the reset
values (counters 0, STATUS 0x0000_0002) from 63 ns after ``rst_n`` falls,
which is three cycles for the flops to take their reset values and 60 ns
for the loop.
After an APB reset the snapshot reads 0 until the first turn, at most 60 ns
later.


10 Scan
=======

In shift mode ``scan_en`` is 1 and both clocks run at 100 MHz. ``scan_in[i]``
and ``scan_out[i]`` belong to chain i. Chains 0 to 6 are clocked by ``clk``
and chain 7 by ``apb_clk``. Every scan flop has only a QN output, so data
inverts at each stage. In functional mode ``scan_en`` must be 0.


11 Fixed latencies
==================

The fixed latencies are collected in the following table. They hold with no
bank conflict, no stall and an idle port, as stated.

=========================================  ======================================
Event                                      Latency
=========================================  ======================================
16th beat accepted (L) to fingerprint      F = L+3
final
Fingerprint final to decision              D = F+4, one more for the younger of
                                           two heads in one bank
Decision to header on ``link_tx``          D+6 on an idle link
Isolated segment, 16th beat to header      L+13
Header to data beat b, eof                 H+1+b, H+16
Decision to ``rc_req_valid``               D+2 on an idle port
Message on ``link_rx`` (R) to effect       R+2
Credits returned (R) to use by a decision  R+3
``rc_ack_valid`` (X) to counted            X+2
Last release condition to ``cpl_valid``    2 cycles, 4 after its message
Reference frame decision to ready          D+2
Data frame header to ready                 H+14
Core reset release to first INIT header    Cycle 1029
INIT header to retry INIT header           1029 cycles
CRC_ERROR (R) to recovery INIT header      Q+6, R+265 when the clear is later
=========================================  ======================================


12 Resets
=========

12.1 Synchronization and length
-------------------------------

Each reset input passes as data through a two-flop synchronizer clocked by
its own domain, so assertion and release are both synchronous. The internal
reset asserts on the second rising edge after the input falls, and the flops
take their reset values on the third, so the outputs keep running values up
to that edge. The internal reset releases on the second rising edge after the
input rises. The minimum low time is four cycles of the domain's clock: 4 ns
for ``rst_n`` and 40 ns for ``apb_rst_n``. The clock must run during the
reset. Either reset may be asserted and released at any time relative to the
other clock.

12.2 Core reset alone
---------------------

From the third rising edge of ``clk`` after ``rst_n`` falls until the
release, ``laneI_ready``, ``link_tx_valid``, ``rc_req_valid`` and
``cpl_valid`` are 0 and every core input is ignored. A beat, a request
handshake, a frame beat or a completion can still pass in the cycle before
that edge, and the block then forgets it, as it loses beats accepted in the
two cycles before. A frame on ``link_tx`` and a request on ``rc_req`` are
cut off without a handshake.

In cycle 0, the first cycle after the release, every core output is at its
reset value. Then:

- the cache clear writes in cycles 1 to 256, and CLEARING is 1 in cycles 0 to
  256,
- the SYNC request is on ``rc_req`` from cycle 1,
- the first INIT header is on ``link_tx`` in cycle 1029,
- ``laneI_ready`` can first be 1 three cycles after the later of the
  INIT_REPLY and the SYNC acknowledgment, since both take effect two cycles
  after their messages.

Each lane then drops beats until its next first beat. The values after a core
reset are ``next_seq`` 0, ack 0xFFFF, credit count 0, epoch 0, all counters
0, an empty cache and window, and the release pointer at 0. The APB registers
keep their values. The core uses the CTRL reset value (``DEDUP_EN`` = 1, and
``ACK_RULE`` = 1 in rev B) until CTRL reaches it through the loop, at most
60 ns after the release. No decision can come that early, because the clear
and the link initialization take longer.

12.3 APB reset alone
--------------------

The registers return to their reset values, and ``apb_pready`` is 0 as given
in section 9.1. A transfer can still complete in the cycle before
``apb_pready`` falls, and a write there is lost. An APB reset cancels a CTRL
write that has not yet reached the core. The core then keeps its old value
until the reset value arrives through the loop, at most 60 ns after the reset
ends, and uses it from the next decision. The core keeps running.

12.4 Both resets
----------------

Both resets together, in either order or overlapping, act as each reset alone.
No order between them is needed. The loop restarts once both have ended.


13 Requests that meet
=====================

Every case in which two requests can meet on one address or resource is
listed in the following table with its outcome.

======================================  ==========================================================
Case                                    Outcome
======================================  ==========================================================
Both lanes final in one cycle, same     Lane 0 is older. Lane 1 starts its lookup one cycle later
set                                     and decides one cycle later, matching lane 0's window
                                        entry when the fingerprints are equal. Lane 0 gets the
                                        lower sequence number.
Both lanes final in one cycle,          Both decide in one cycle, lane 0 first with ``next_seq``
different banks                         and lane 1 with ``next_seq`` + 1.
Final in consecutive cycles, same set   The earlier is older whatever its lane and decides first.
                                        The later sees it in the window.
Older and younger held by a stall       They decide together in age order. The younger sees the
                                        older's miss and takes the next sequence number and the
                                        next free way.
Lookup and insert on one bank           The lookup takes the cycle and the insert waits. The
                                        outcome is the same in any order, because an entry stays
                                        in the window until every lookup that read the old word
                                        has decided.
Lookup and cache clear                  Lookups wait, and hits already read are discarded.
Lookup and an older miss that           The order is free. A lookup that read its bank before
replaces a way of the same set          the older miss's insert was written can hit the entry
                                        that the insert replaces, and it then refers to that
                                        entry's copy, which the partner still holds. A lookup
                                        that read the bank after the write cannot. With a
                                        window of four entries such a reference is at most
                                        nine decisions younger than the miss, because no more
                                        lookups can start behind the miss before its insert
                                        is written.
Decision write and release read on      The write goes first and the release waits one cycle.
one completion macro
Two decisions in one cycle              Older first into the frame queue, the request queue and
                                        the completion unit.
Credit return and decision in one       The decision uses the count before the return. The new
cycle                                   count is the old count less the cost plus the return,
                                        limited to 65,535.
ACK outside the outstanding range       Ignored.
CRC_ERROR outside the outstanding       Ignored, with no change to the link state, the
range, or while not up or recovering    errored range, CRC_ERRORS or any completion. A
                                        released frame and one not yet decided are both
                                        outside the range.
CRC_ERROR during a data frame           The frame is finished. Frames whose header is on the port
                                        by R+6 are sent, and no later frame is.
INIT_REPLY of an old epoch              Ignored.
INIT_REPLY while the link is up         Ignored.
INIT_REPLY in the last cycle before     The reply wins if it is on the port by H+1022, and the
the retry                               retry is not sent.
INIT_REPLY after a core reset, before   Ignored, because the link is down. The 1024-cycle wait
the first INIT                          lets every reply to an INIT from before the reset arrive
                                        in that time.
SYNC acknowledgment outside the sync    Ignored, and not counted for a frame.
wait
Acknowledgment before the cycle of the  Ignored, with or without the sync mark.
SYNC handshake
Acknowledgment with the sync mark in    Marks the block as synchronized, as one in a later cycle
the cycle of the SYNC handshake         does.
Acknowledgment without the sync mark    Ignored, in the cycle of the SYNC handshake too.
during the sync wait
``rc_ack_valid`` in the cycle of its    Counted for that request.
request's handshake
APB access during a crossing turn       No wait state and no error. A write reaches the core at
                                        the next turn, and a read returns the last snapshot.
APB access during a core reset          Completes normally, and reads show values at most 60 ns
                                        old, the reset values from 63 ns after ``rst_n`` falls.
First beat in mid-segment               The partial segment is discarded and counted in DROPPED,
                                        and the first beat starts a new segment.
Beat without ``first`` while idle       Accepted and dropped, counted nowhere.
CTRL write while the window holds       The new value applies from the next decision after the
entries                                 turn. Entries already decided are inserted as usual.
======================================  ==========================================================


14 Sequence wrap and limits
===========================

The counters and their limits are given in the following table.

====================  =====  ===========  ===============================================
Value                 Bits   After reset  At the limit
====================  =====  ===========  ===============================================
``next_seq``          16     0            Wraps from 0xFFFF to 0, compared modulo 2^16
ack                   16     0xFFFF       Loaded from each reply, wraps with ``next_seq``
Outstanding frames    10     0            Decisions stall at 512
Credit count          16     0            Saturates at 65,535
Epoch                 8      0            Wraps from 255 to 0
Counters              32     0            Wrap from 0xFFFF_FFFF to 0
====================  =====  ===========  ===============================================

Because at most 512 frames are outstanding, a sequence number is ambiguous
only against cache entries older than 65,536 frames. Rev A uses stored
sequence numbers only to copy them into ``ref_seq``, so the wrap changes
nothing at the ports.


15 Revision B acknowledgment rule
=================================

In rev B a decision that matches is sent as a data frame instead of a
reference frame when ``CTRL.ACK_RULE`` is 1 and the match is a window entry,
the older decision of the same cycle, or a cache entry whose stored sequence
number s is unacknowledged:

   (s - ack - 1) mod 2^16 < 512

Here ack is the acknowledgment as it stood in cycle D-1, the same for both
decisions of cycle D. An ACK, CRC_ERROR or INIT_REPLY on ``link_rx`` in cycle
R is therefore used by the rule from decisions in cycle R+3, one cycle after
it counts for completions. Every outstanding number lies in this range,
because at most 512 frames are outstanding and ``next_seq`` - ack - 1 is at
most 512 at every decision (the reply base after an INIT is the INIT's
``next_seq`` - 1, and decisions resume after a CRC error only once the reply
has been taken and the errored range released). The outcomes are given in
the following table.

================================================  ===============  ===============
Match                                             ACK_RULE = 0     ACK_RULE = 1
================================================  ===============  ===============
Cache entry, acknowledged                         Reference        Reference
Cache entry, unacknowledged                       Reference        Data frame
Cache entry at least about 65,000 frames old,     Reference        Data frame
whose number lies in the 512 numbers above ack
Window entry                                      Reference        Data frame
Older decision of the same cycle                  Reference        Data frame
================================================  ===============  ===============

A converted hit is a data frame at every port. It costs 17 credits and
follows the stall rules of a data frame, its header has kind 1 with
``ref_handle`` and ``ref_seq`` 0, its request is NEW with its own handle as
target, it completes with ``cpl_dedup`` = 0, counts in DATA_FRAMES and frees
its slot as a data frame does. It inserts nothing, so the matched entry stays
in the cache, and its window space is released at the decision as for a
reference frame.

A lookup that read an entry before an older miss replaced it (section 13) is
judged on the number of that entry. When it is sent in full nothing is
inserted, while a lookup that read after the write inserts its own entry.
Both show the same data frame at the ports, so only later decisions in that
bank tell them apart (the insert may also move the bank's pointer).

The lookup reads the old entry only if it registers its bank address before
the insert registers its write address. A lookup registers its address in
cycle F+1 or later. An insert registers its write address 3 cycles after the
later of its decision and the cycle in which the insert ahead of it in the
same bank registered its write address, and one cycle later for each lookup
that registers an address in that bank first. With at most three inserts
ahead and nine lookups behind the miss, the write address is registered by
cycle D+21.
