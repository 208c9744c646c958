==========================================
Ponderosa-DWM specification
==========================================

Ponderosa-DWM is the inline deduplicating write-mirror engine of one
controller of a dual-controller all-flash array. Host write data leaves the
write cache on two ingest lanes in 512-byte segments. The engine folds each
segment into a 64-bit fingerprint and looks it up in a cache of recent writes.
A new segment is mirrored to the partner controller as a 17-beat data frame,
and a segment whose fingerprint is found is sent as a one-beat reference frame
that names the partner's stored copy. Host completions are released in order
once the partner and the metadata engine have both acknowledged the frame.

The block is one flat level, ``dwm_top``, in ASAP7 at 1.0 GHz. It holds about
48,000 placed cells and 18 SRAM macros. The behaviour at the ports and
registers is given in Ponderosa-DWM interface. This document gives the
structure, the pipeline, the physical plan and the budgets.


1 Design overview
=================

1.1 Data flow
-------------

The data flow is shown below. Both segment buffers feed the link transmitter,
and ``link_rx`` feeds the decide stage (credits, link state) and the
completion unit (acknowledgments).

::

         lane0_*                              lane1_*
            |                                    |
      ingest_lane 0 --> seg_buffer 0       ingest_lane 1 --> seg_buffer 1
            |                |                   |                |
        fp_hash 0            +-------------------|----------------+
            |                                    |                |
            |                                fp_hash 1            |
            |                                    |                |
            +----------> lookup queue <----------+                |
                              |                                   |
                       fp_cache (8 macros)                        |
                              |                                   |
      link_rx_* --> link_rx --+--> decide                         |
                                     |                            |
                  +------------------+------------+               |
                  |                  |            |               |
               rc_port           cpl_unit      link_tx <----------+
                  |              (2 macros)       |
                rc_*               cpl_*       link_tx_*

      apb_* <--> apb_regs <--> crossing <--> core configuration and status

Each lane registers its beats, writes them into its segment buffer and hashes
them. Sixteen beats after a segment starts, its fingerprint is final and
joins a single queue shared by both lanes. The cache is read, the decide stage
chooses the frame kind, and the frame, its reference-count request and its
completion record are pushed in the same cycle. The link transmitter builds
headers and reads data beats back from the segment buffers.

1.2 Names
---------

The fixed names used by the RTL, constraints and sign-off configuration are
listed in the following table.

================================  ==============================================
Item                              Name
================================  ==============================================
Level and top module              ``dwm_top``
Modes                             ``func``, ``shift``
Clocks (SDC names equal ports)    ``clk`` (1.0 GHz), ``apb_clk`` (100 MHz)
Resets (active low)               ``rst_n`` (core), ``apb_rst_n`` (APB)
Revisions                         rev A (base), rev B (ECO, variant ``eco``)
Sizing parameter                  ``WINDOW_DEPTH``, 4 to 16, set to 4
Wrappers                          ``sram_fp``, ``sram_seg``, ``sram_cpl``,
                                  ``clock_gate``, ``sync_cell``
================================  ==============================================


2 Units and memories
====================

One module is written per file, and every SRAM, clock gate and synchronizer
sits behind its wrapper. The units are listed in the following table with the
first estimates of their size.

==================================  ==========================================  ============  ============
Unit                                Function                                    Cells (est.)  Flops (est.)
==================================  ==========================================  ============  ============
``ingest_lane`` (2)                 Input register, slots, beat count           2 x 1,000     2 x 320
``fp_hash`` (2)                     CRC-64 fingerprint and CRC-32C, 256 bits    2 x 9,000     2 x 420
                                    a cycle
``seg_buffer`` (2)                  Four buffer macros, read register           2 x 1,200     2 x 560
``fp_cache``                        Banks, lookup arbitration, compare,         5,000         900
                                    inserts, clear
``decide``                          Decide stage, window, sequence and          3,500         800
                                    credit counters
``link_tx``                         Frame queue, header CRC, beat mux           6,000         750
``link_rx``, ``rc_port``,           Messages, link controller, reference        2,500         500
``cpl_unit``                        counts, completions
``apb_regs`` and crossing           Registers, configuration and status         1,500         350
Synthesized total                                                               40,000        5,900
Placed, with repair and scan                                                    48,000
==================================  ==========================================  ============  ============

The memories are taken from the platform's macros. ``fakeram_256x128`` and
``fakeram7_256x34`` are single-port, and ``fakeregfile_128x64`` has separate
read and write ports. None has a usable write mask. The memories are listed in
the following table.

====================  ======================  =====  ====================================================
Memory                Macro                   Count  Organisation
====================  ======================  =====  ====================================================
Segment buffer        ``fakeregfile_128x64``  4 + 4  Per lane, word = slot x 16 + beat, each macro holds
                                                     64 bits of the 256-bit beat, write mask tied to ones
Fingerprint cache     ``fakeram_256x128``     8      Bank b in macros 2b (ways 0, 1) and 2b+1 (ways 2, 3),
                                                     word = set, way w in bits 64(w mod 2) + 63 down to
                                                     64(w mod 2)
Completion store      ``fakeram7_256x34``     2      Entry seq[8:0] in macro seq[0], word seq[8:1]
====================  ======================  =====  ====================================================

A cache entry is 64 bits. Bit 63 is the valid bit, bits 62 to 40 the tag,
bits 39 to 16 the partner handle and bits 15 to 0 the sequence number. The
partner handle is the host handle of the segment whose data frame stored the
entry. The fingerprint gives bank = fp[1:0], set = fp[9:2] and tag =
fp[32:10]. A match is an equal bank, set and tag, both in the cache and in the
window. The tag is partial, which is allowed because the array's back end
confirms every candidate by byte compare.

A completion record holds the handle in bits 23 to 0, the lane in bit 24 and
the dedup flag in bit 25. Bits 33 to 26 are written as zero.


3 Lookup and decide pipeline
============================

3.1 Ingest and fingerprint
--------------------------

A segment is 16 beats, and each lane has eight segment slots. A slot is taken
by the first beat, at the lowest free index, and a cut-short segment reuses
its slot. Cycle L is the cycle in which the 16th beat is accepted. The beat is
in the input register and written to the buffer in L+1, the hash data term is
registered in L+2, and the fingerprint and payload CRC are final in cycle
F = L+3.

A slot is freed in one of three ways. A hit frees it one cycle after its
decision. A data frame frees it after the read of its 16th data beat, which is
three cycles before that beat leaves on ``link_tx``. A data frame dropped by
CRC-error recovery frees it in the cycle after the drop.

Every final fingerprint enters one in-order queue of depth 16 shared by both
lanes. Fingerprints are decided in the order in which they became final, and
lane 0 goes first when both became final in the same cycle. The queue cannot
overflow, because 16 slots hold at most 16 undecided segments.

3.2 Admission and bank arbitration
----------------------------------

A fingerprint starts its lookup only when a window entry is free for it. The
free count is ``WINDOW_DEPTH`` less the entries held and less every lookup in
flight (started and not yet decided, including results held by a stall). A
lookup that has read its bank therefore never waits for the window, which
removes the deadlock against the retire rule.

Up to two lookups start per cycle, the two oldest and in order. The younger
starts only if the older starts too, two entries are free and the two banks
differ. When the two queue heads are in the same bank, the younger waits one
cycle. Lookups take priority over inserts in every bank, and no lookup starts
while the cache is being cleared.

3.3 Cycle by cycle
------------------

The pipeline of one fingerprint without a bank conflict or a stall is given in
the following table. D is the decision cycle.

=========  ====================================================================
Cycle      Work
=========  ====================================================================
L          16th beat accepted on the port
L+1        Input register, buffer write
L+2        Hash data term registered
F = L+3    Fingerprint and payload CRC final, enter the lookup queue
F+1        Admission and arbitration, bank address registered
F+2        Address at the bank's two macros, captured at the end of the cycle
F+3        Macro read, tag compare of four ways, hit vector and 40-bit payload
           (handle, sequence number) registered
F+4 = D    Decide, registered at the end of the cycle into the window and
           the push register beside the decide stage
D+1        Frame queue, reference-count queue and completion record written
           from the push register, which also feeds the link issue stage and
           the request output directly, hit frees its slot
D+2        Reference-count request on ``rc_req`` when that port is idle
D+6        Frame header on ``link_tx`` when the link is idle
=========  ====================================================================

An isolated segment therefore shows its header on ``link_tx`` in cycle L+13.

3.4 Decide stage
----------------

The decide stage takes up to two results a cycle from the head of an in-order
result queue, oldest first, and settles both in one cycle. For each result the
match candidates are, highest priority first:

1. the older decision of the same cycle, when it is a miss that enters the
   window,
2. the youngest matching window entry,
3. the registered cache hit.

A hit sends a reference frame that costs one credit. Its referenced handle and
sequence number come from the matched entry, its slot is freed and its window
reservation is released. A miss sends a data frame that costs 17 credits and
turns its reservation into a window entry with a victim way (section 3.6).
The two decisions of a cycle take sequence numbers ``next_seq`` and
``next_seq`` + 1, older first. ``next_seq`` is 0 after a core reset, wraps
modulo 2^16 and continues across CRC-error recovery.

Each decision pushes one frame-queue entry, one reference-count request (NEW
with target = own handle for a data frame, REF with target = referenced handle
for a reference frame) and one completion record (sequence number, lane, dedup
= reference frame, handle).

With ``CTRL.DEDUP_EN`` = 0 nothing matches and nothing is inserted. Every
segment is sent as a data frame, the cache and window are left as they are,
and the reservation is released at the decision.

3.5 Stalls
----------

The older result decides only when all of the following hold:

- the credit count is at least its cost,
- fewer than 512 frames are outstanding, counted as ``next_seq`` less
  ``release_seq``, where ``release_seq`` is the completion unit's next
  sequence number to release,
- the frame queue (depth 8) and the reference-count queue (depth 16) each
  have two free entries.

A frame holds its frame-queue entry from its decision until the cycle before
its header is on ``link_tx``. The request on ``rc_req`` is not one of the 16.

The younger decides only if the older does and the credits and outstanding
count suffice for both. Results that cannot decide wait in order. No decision
is made while the link is not up, while the cache is cleared or during
recovery. Credit and queue stalls clear by outside events only (credit
returns, acknowledgments and ``rc_req_ready``), while inserts go on.

Counting the outstanding frames from ``release_seq`` rather than from the
partner's acknowledgment keeps every completion record until it is released.
The 512 entries of the completion store equal the limit, and 512 is far below
2^15, so every modular comparison of recorded sequence numbers is exact.

3.6 Window, victim choice and inserts
-------------------------------------

A window entry holds the bank, set, tag, way, handle and sequence number of a
decided miss until its entry is in the cache. The victim way of a miss is the
lowest-index way that is invalid in the registered read result and not
claimed by a window entry or by the older decision of the same cycle with the
same bank and set. When there is none, the bank's 2-bit rotating pointer gives
the way and then advances by one. Two pointer victims in one bank in one cycle
take p and p+1. A pointer victim may be a way that a window entry already
claims. The later insert then replaces the earlier entry, which only loses a
candidate.

Because the macros have no write mask, an insert reads the 128-bit word,
merges its 64-bit entry and writes the word back. Each bank runs one insert at
a time, in window order, and banks run in parallel. The insert uses the bank's
address register only in cycles that no lookup takes. Its timing without
lookups is given in the following table.

=====  ========================================================================
Cycle  Insert step
=====  ========================================================================
D      Entry enters the window at the end of the cycle
D+1    Read address registered
D+2    Read at the macro
D+3    Word merged, write address and data registered
D+4    Write at the macro
=====  ========================================================================

An entry retires at the end of the first cycle in which its word has been
written and every lookup that read the same bank before the write has
decided, a lookup held by a stall included. A lookup counts as decided from
the cycle after its decision. The entry's space counts as free for admission
from the cycle after it retires. Until it retires, a lookup that read the old
word still finds the entry in the window, so the outcome of a decision does
not depend on how a lookup and an insert of one bank interleave.

3.7 Cache clear
---------------

After every core reset and in CRC-error recovery, all 256 words of the eight
cache macros are written to zero, one word a cycle in all banks together.
After a core reset the sweep writes in cycles 1 to 256, where cycle 0 is the
first cycle out of reset. In recovery it starts in the second cycle after the
error report is taken, so that lookups already at their macros finish first.
Lookups and inserts wait, the window is emptied, and every lookup that has
not decided drops its registered hit. A read that the clear dropped counts as
four invalid ways. The bank pointers keep their values through a recovery.


4 Link and completions
======================

4.1 Frames out
--------------

Frames leave ``link_tx`` in sequence order, back to back with no idle beat. A
data frame is a header beat and 16 data beats, and a reference or INIT frame
is one beat. The header carries the kind, lane, sequence number, handle,
referenced handle and sequence number, the payload CRC-32C computed at ingest
and a CRC-32C of the header. The link has no ready. Credits in beats, granted
by the partner at initialization and returned as it frees its buffer, keep
the partner's buffer from overflowing. INIT frames need no credit.

4.2 Link controller
-------------------

After a core reset the link is down. The controller first waits out one
retry period of 1024 cycles, so that every reply to an INIT sent before the
reset has arrived and been dropped. It then sends an INIT frame carrying the
next sequence number and an 8-bit epoch, which is 0 for the first INIT after
reset and rises by one for every further INIT. Every other message on
``link_rx`` is ignored until the partner's reply of the current epoch, which
loads the full credit grant and the acknowledgment base. The link is then up.
If no reply is taken within 1024 cycles of the INIT header, INIT is sent again
with the next epoch, so a lost INIT or reply costs only one timeout. Replies
of an old epoch and surplus replies are ignored.

Without the wait, a late reply to an INIT of the previous life could be taken
when its epoch matches. After an epoch wrap its base can differ from the new
one, and the completion unit would then treat frames as acknowledged that the
partner has not stored.

4.3 CRC-error recovery
----------------------

A CRC error report for frame S, taken while the link is up and S is
outstanding, starts recovery. Let E be ``next_seq`` once decisions have
stopped. Recovery runs in five steps:

1. Decisions stop, and the acknowledgment becomes S-1, so frames before S
   complete as usual. Frames S to E-1 will complete with ``cpl_error`` set.
2. ``link_tx`` drops every frame that it has not started and frees the slots
   of the dropped data frames. A frame already started is finished.
3. The cache and window are cleared (section 3.7), because they may name
   copies that the partner never stored.
4. When ``link_tx`` is idle and the clear is done, an INIT with a new epoch
   is sent and the reply is awaited, with the same retry as in section 4.2.
5. Once the link is up and every frame of S to E-1 has been released,
   decisions and the lanes resume.

A second CRC error report during recovery is ignored. Segments waiting in the
lanes miss the cache, which was cleared, and can still match a segment
decided after the recovery. ``next_seq`` continues from E.

4.4 Reference counts
--------------------

Each frame issues one reference-count request, in sequence order, from a
queue of depth 16 in ``rc_port``. After a core reset the first request is a
SYNC. Every acknowledgment is ignored until one marked as a SYNC's
(``rc_ack_sync``) arrives in the cycle of the SYNC handshake or later. The
metadata engine drops every request that it has not yet acknowledged when it
accepts a SYNC. A marked acknowledgment from the handshake cycle on is
therefore this SYNC's own or that of an older SYNC, and every later unmarked
one belongs to a request issued after this SYNC. Together the two rules keep
acknowledgments of requests issued before the reset from being credited to
new frames, even after several resets in a row. The lanes stay not ready until
the SYNC is acknowledged.

4.5 Completions
---------------

The completion unit writes each record one cycle after its decision and
releases records in sequence order, at most one a cycle. A record is released
once its reference-count acknowledgment has arrived (counted in order) and
either the partner's cumulative acknowledgment covers it or it lies in the
errored range S to E-1. A release read waits in any cycle in which a record is
written to the same macro. Records are interleaved by seq[0], so two
consecutive releases use both macros and a cycle with two decisions blocks
both.


5 Clocks and resets
===================

5.1 Domains and crossings
-------------------------

``clk`` runs the whole datapath. ``apb_clk`` runs the APB registers and the
APB side of one crossing loop. The two clocks are asynchronous.

The loop carries the configuration to the core and the status back. The APB
side holds a toggle ``req`` and a configuration register ``cfg_apb``. When the
synchronized ``ack`` equals ``req``, it captures the status snapshot
``sts_core``, loads ``cfg_apb`` from the registers and toggles ``req``. The
core side synchronizes ``req``, and when it differs from ``ack`` it captures
``cfg_apb`` into ``cfg_core``, loads ``sts_core`` from its live counters and
toggles ``ack``. Each data register is held stable while the other side
samples it, and only ``req`` and ``ack`` pass through ``sync_cell``
synchronizers. The core answers a toggle of ``req`` within about 6 ns at
1.0 GHz (a crossing wire each way, two synchronizer stages, the ``ack``
flop and one cycle for a first stage that resolves late), so the APB side
samples the answer at its next edge, and at the rated clocks the loop turns
every three ``apb_clk`` cycles (30 ns). A CTRL write therefore reaches the
core within two turns (60 ns), and a status read returns values at most
60 ns old. A reset of either side restarts the loop.

A core reset does not clear ``ack``. Clearing it would make a turn that the
APB side has not asked for, and the core would load ``sts_core`` while the
APB side may be sampling it. In a core reset ``ack`` follows the
synchronized ``req``, and the core loads ``sts_core`` at each toggle as it
does out of reset, so the loop keeps turning and a read returns the reset
values (counters 0, STATUS 0x0000_0002 with CLEARING set) from 63 ns after
``rst_n`` falls.
The core does not capture ``cfg_apb`` in its reset. It holds ``cfg_core`` at
the CTRL reset value, with ``DEDUP_EN`` = 1 (and ``ACK_RULE`` = 1 in rev B),
until its first turn after the release, at most 60 ns later. No decision
uses that value, because none can come before the link is up, and the first
INIT is sent only in cycle 1029, after the 256-cycle clear. At power-up the
APB side may leave its reset first, and its first snapshot then holds the
core's reset values.


5.2 Reset synchronizers
-----------------------

Each reset input passes as data through a two-flop ``sync_cell`` of plain
flops in its own domain, whose output is an active-high synchronous reset.
Assertion and release are therefore both synchronous, and no asynchronous edge
reaches the data input of a synchronously reset flop. The reset asserts two
edges after the input falls, so the flops take their reset values at the
third edge, and it is released two edges after the input rises. Only control
flops take the reset. Datapath registers qualified by a reset valid bit, and
the macros, have none.

The minimum low time of either reset is four cycles of its own clock (4 ns
for ``rst_n``, 40 ns for ``apb_rst_n``). Two cycles cover the synchronizer
latency and two more keep the internal reset asserted for at least one full
cycle even when the synchronizer resolves the first low sample a cycle late.
Both clocks must run while their reset is low.

5.3 Each reset alone
--------------------

A core reset alone clears the datapath, the window, the queues and the
counters, and starts the cache clear, the link initialization and the
reference-count SYNC. Each lane then drops beats until its next first beat.
The APB registers keep their values and reach the core again through the
crossing loop. Beats accepted in the three cycles before the flops take their
reset values are lost with it.

An APB reset alone returns the registers to their reset values. These reach
the core through the loop and take effect at the next decision. ``apb_pready``
is 0 while the APB side is in reset, and the core keeps running.

Both resets together, in either order or overlapping, act as the two resets
alone. Neither needs the other, and the loop restarts after the later one.


6 Test
======

Full scan is inserted after synthesis. Every flop except the four flops of
the two reset synchronizers is replaced by an ``SDFHx*`` scan flop, which has
only a QN output, so each chain inverts its data at every stage. Eight chains
are stitched by placement order. Chains 0 to 6 are on ``clk`` and chain 7 is
on ``apb_clk``, so no chain mixes clocks. ``scan_in`` and ``scan_out`` are
tied in the RTL and connected by the scan step. The crossing synchronizers of
``req`` and ``ack`` are on the chains of their own domains.

In ``shift`` mode ``scan_en`` is 1 and both clocks run at 100 MHz (10 ns).
Clock gates are ``clock_gate`` wrappers of ``ICGx1_ASAP7_75t_L``, placed on
every register group of eight bits or more with a common enable. ``scan_en``
drives the test enable (SE) of every gate, so every gated flop shifts. The
reset synchronizer flops are not on a chain, so the internal resets follow
``rst_n`` and ``apb_rst_n`` with two cycles of latency in both modes.

Chain lengths follow from the scan flops. Run place-5 holds 8,146 of them.
The APB domain holds 172 in chain 7, and the other 7,974 split into seven
chains of 1,139 or 1,140 flops, or 11.4 us per load at 100 MHz.
tests/scan_shift.sh writes the netlist and the chain order from a placed
database and shifts a walking and a pseudo-random pattern through every chain
in Icarus.


7 Floorplan
===========

7.1 Outline
-----------

The outline is a rectangle of about 2:1 sized for a starting utilization of
52%. The first estimate is 14,233 um2 of macros and about 6,700 um2 of cells,
which gives 20,933 um2 / 0.52 = 40,256 um2 and a core of about 284 x 142 um.
The macro area is given in the following table.

======================  =====  ================  ==========
Macro                   Count  Size (um)         Area (um2)
======================  =====  ================  ==========
``fakeram_256x128``     8      16.72 x 84.00     11,236
``fakeregfile_128x64``  8      8.36 x 33.60      2,247
``fakeram7_256x34``     2      8.93 x 42.00      750
Total                   18                       14,233
======================  =====  ================  ==========

The cell area counts the 5,900 flops as ``SDFHx1`` (2,151 um2), the XOR trees
of the two hash units (2,746 um2) and about 1,800 um2 for the rest. The
outline was computed from the cell area of the synthesis at RTL freeze
(commit 1a1666b, 7,680 um2 of cells, run place-5), with the core height in
whole rows (0.27 um) and the width in steps of 0.432 um. The die is 1.08 um
larger than the core on every side. The core is 538 rows by 672 steps
(290.30 x 145.26 um) and the die 292.46 x 147.42 um (43,115 um2). The
floorplan takes these dimensions as given, so they hold through the later
mends of the port logic whatever their netlist's area. The cell area is
larger than the first estimate because the cache pipeline and the queues
came out at about four times their estimated size.

7.2 Bands and columns
---------------------

The data flow sets the plan. Every wide bus leaves the south edge, so the
segment buffers, hash units, port registers and link transmitter share the
south band. The cache, whose interface to the rest of the block is narrow,
takes the north band. The bands and columns on the frozen outline are listed
in the following table (x from the west die edge).

===============  ===============  ==============================================
Column           x (um)           Contents
===============  ===============  ==============================================
North, west      1 to 108         Cache banks 0 and 1 (macros 0 to 3)
North, center    110 to 154       Decide, window, lookup arbiter, ``apb_regs``,
                                  clock trunk and north-edge signals
North, east      156 to 262       Cache banks 2 and 3 (macros 4 to 7)
North, corner    264 to 291       Channel and both completion macros
South, lane 0    1 to 79          Lane 0 buffer macros, ``fp_hash``, ingest
South, lane 1    83 to 160        Lane 1 buffer macros, ``fp_hash``, ingest
South, east      160 to 285       ``link_tx``, ``link_rx``, ``rc_port``,
                                  ``cpl_unit``
===============  ===============  ==============================================

The north band is 86 um tall, the 84 um cache macros against the north core
edge plus a 2 um halo below them. The south band takes the remaining 56 um.
The center column lies at the centroid of the four bank channels, so the
lookup and decide paths are of equal length to every bank.
The APB registers sit beside the decide stage there, which keeps the rev B
change local. Port registers sit in a strip along the south edge.

Global placement is timing- and routability-driven at a target density of
0.55, with the decide cycle's 647 registers held to 850 ps of the 1,000 ps
period while it places (section 9.1), and no cell is held to a region. The
hash of each lane lies under its own buffer macros, where its input
registers and pins are. The floorplan check in CI fails when fewer than
half of a lane hash's registers lie in that lane's column of the table
above; in place-7 (the placement of the run of record given in the README)
73% of lane 0's and 64% of lane 1's hash registers lie in their columns.
The table's center column is where the decide stage is planned, but the
placer does not hold it there: on this placement rev A's decide logic
spreads over about 200 um of the die, from the acknowledgment register on
the east side to the window pointers west of bank 1, which lengthens rev
B's rule paths (section 10.3).

7.3 Macros
----------

Every macro has its signal pins on its west edge on M4 in R0 orientation, and
on its east edge when mirrored (MY). Macros are placed in facing pairs, the
west one MY and the east one R0, across a 20 um channel that leaves 16 um of
rows between the halos for tap cells and the in-bank compare. The backs of two
pairs abut, with no halo between them, because a 4 um gap there filled with
cells that global routing could not reach (332 overflow against none with
the backs abutting, run floorplan-backs). The pairs are listed in the following
table.

==========================  ======================  ==================
Pair (west MY, east R0)     Macro                   Place
==========================  ======================  ==================
Bank 0: macros 0 and 1      ``fakeram_256x128``     North band, west
Bank 1: macros 2 and 3      ``fakeram_256x128``     North band, west
Bank 2: macros 4 and 5      ``fakeram_256x128``     North band, east
Bank 3: macros 6 and 7      ``fakeram_256x128``     North band, east
Lane 0: two pairs           ``fakeregfile_128x64``  South band, lane 0
Lane 1: two pairs           ``fakeregfile_128x64``  South band, lane 1
==========================  ======================  ==================

The two completion macros are stacked at the north-east corner in R0, with
their pins facing west across a 20 um channel toward bank 3. Two halos (4 um)
separate them, because a pin at the foot of the upper macro was otherwise
routed within M4 spacing of the lower one. The lane buffers
sit directly below the north band, four per lane, so that each lane's buffer
is above its own pins. Every macro has a halo of at least 2 um, and soft
blockages cover channel mouths where global routing overflows. Objects are
found by query (master name for the macros, and the port that feeds its write
data for the lane of a buffer macro).

7.4 Pins
--------

The south edge abuts the controller's data spine. It carries 972 pins, west
to east: lane 0, lane 1, link out, link in, reference count and completions,
each bus bit-ascending. Pins are on M5, one on every fifth M5 track, which is
a pitch of 5 x 0.048 = 0.24 um. The 972 pins need 233.3 um of the 284 um
edge. The counts and planned ranges at the starting outline are given in the
following table.

===============  ====  ==========  ================
Group            Pins  Span (um)   x range (um)
===============  ====  ==========  ================
``lane0_*``      283   67.9        5.8 to 73.8
``lane1_*``      283   67.9        87.3 to 155.2
``link_tx_*``    259   62.2        167.1 to 229.2
``link_rx_*``    65    15.6        234.3 to 249.9
``rc_*``         54    13.0        255.0 to 268.0
``cpl_*``        28    6.7         273.1 to 279.8
Total            972   233.3
===============  ====  ==========  ================

Each lane's pins are centered under its own buffer macros. The other four
groups share the rest of the edge with equal gaps (about 5 um). The column
edges of the south band follow these ranges.

The north edge carries 102 pins over the center column, in this order west to
east: ``clk``, ``apb_clk``, ``rst_n``, ``apb_rst_n``, the APB ports in
declaration order, ``scan_en``, ``scan_in`` and ``scan_out``. At the same
pitch they take 24.5 um of the 29 um column.

7.5 Routing and power grid
--------------------------

Signals and supplies are routed on M1 to M7, and M8 and M9 are left to the
SoC. The grid uses M1 and M2 rails along the rows, M5 and M6 straps, and M7
straps that are the block's supply pins. Macro power pins on M4 join the M5
straps that cross them.


8 Clocking
==========

The ``clk`` tree starts at its north pin and runs down the center column,
which reaches both bands. The ``apb_clk`` tree is small and stays in the
center column with the APB registers.

Before clock tree synthesis the macro clock pins are taken off the tree. They
are then driven from the register tree at a point that arrives at least 40 ps
earlier than the flops at the fast corner (about 70 ps at the slow corner).
The macros' 50 ps input hold is then met by skew, and the F+3 read cycle gains
the same time. The figure follows from the fast corner, where a flop beside a
macro launches in about 30 ps and the check needs 50 ps hold, 8 ps
uncertainty and about 5 ps OCV. An offset of 33 ps just meets that, so 40 ps
keeps a margin. The same buffers are about 1.7 times slower at the slow
corner. Hold buffers still needed on the 1,832 macro data, address and enable
inputs count within the cell estimate.

Port registers sit in the south strip and hang on one balanced branch, so that
every port sees the same clock insertion delay. Input ports have a minimum
delay of zero, so each input path needs at least that insertion delay at the
fast corner. The port branch is kept short for that reason.

The router takes leaf clock nets, which hold most of the clock wire, through
M2 and M3, whatever the clock layer range, and only the nets between clock
buffers through M4 to M7. The tree is therefore estimated with the M2 and M3
wire (41 ohm/um) instead of the M5 figure (19 ohm/um). Leaf clusters hold at
most 12 sinks within 20 um. A leaf net with a clock pin over 50 ps at the slow
corner, or with a load more than 15 um from its driver, gets a buffer for each
15 um bin of its loads, so that the long part of the net runs between buffers
on the clock layers. The clock pin slew limit is 60 ps at the typical corner.

The scan enable drives about 8,300 pins (every scan flop and the test enable
of every clock gate). It is built as a tree from its north pin: a buffer for
each 15 um bin of pins, one for each 75 um region of those, and the port
buffer at the root, with repeaters that electrical repair adds on the long
region nets. It reaches every pin in about 0.5 ns at the slow corner after
placement.


9 Budgets
=========

9.1 Cycle budgets
-----------------

The hardest cycles at the slow corner (SS, 0.63 V, 100 C) are given in the
following table. Each holds 5% OCV, 30 ps setup uncertainty and a 10% derate
on the macro views, which are typical-only, so every figure that contains a
macro delay is an estimate.

==============  ==============================================================  ========
Path            Parts (ps)                                                      Total
==============  ==============================================================  ========
F+3 read        Macro 218 + 10% (240), wire 20, in-bank compare 105, route      610 ps
                to decide 100, way and bank mux 60, setup 25, uncertainty 30,
                OCV 30
F+4 decide      Clock-to-output 55, window compare 130, youngest-match          580 ps
                select 75, payload mux 60, lane 1 after lane 0 25, credit
                select 50, stall fanout 100, setup 25, uncertainty 30, OCV 30
Hash state      XOR fold of state and registered beat term, six levels, wire    450 ps
Ingest port     Outside 400, input buffer and wire 35, setup 25,                520 ps
                uncertainty 30, OCV 30
==============  ==============================================================  ========

The F+3 read keeps 390 ps of slack before the macro clock offset and about
460 ps with it. The decide cycle keeps 420 ps, and rev A must keep at least
150 ps there at the slow corner for the rev B change. Placement and every
repair step therefore hold the decide registers to 850 ps, and repair may use
SLVT cells within the 25% limit. The sign-off constraints time them at the
full period, and the project's own check reads the slack there. After the
last hold repair and its reroute, the database is extracted once more, and
on each setup path within 5 ps of its limit at the slow corner the stage
with the most delay takes the SLVT variant of its master. That variant has
the same size, pins and obstructions, so no cell or wire moves. A swap that
takes a hold path below 5 ps is taken back. The port budgets are given in
Ponderosa-DWM integration notes, Port timing.

9.2 Throughput and window depth
-------------------------------

At full ingest each lane finishes a segment every 16 cycles. A hit costs one
link beat and a miss 17, so a hit ratio h needs 2 x (17 - 16h) beats every 16
cycles. The link carries 16, which holds from h = 9/16 (56.25%, rounded up to
57%). At 60% hits the link is 92.5% busy and ingest is full.

A miss holds its window space from admission at F+1 to retirement, at least
eight cycles (F+1 to D+4), and a hit holds it for four. Two segments every 16
cycles therefore keep at most two entries busy at full ingest, and a depth of
four leaves room for one more pair. The depth is set to four. At the first
synthesis a depth of eight gave 64,313 cells and a depth of four 56,765, both
above the estimate of 48,000 placed cells, so the smaller depth is the one
nearest the estimate. The sustained workload still accepts 100% of the ingest
beats at a depth of four.

9.3 Power, IR drop and cell mix
-------------------------------

The macros are assumed at 4 mW per cache macro, 3 mW per buffer macro and
1.5 mW per completion macro, 59 mW in all (8 x 4 + 8 x 3 + 2 x 1.5). The
logic is estimated at 50 to 80 mW. The upper total of 139 mW over 0.0403 mm2
is about 3.5 W/mm2, or 199 mA at 0.7 V.

The static drop limit is 2% per rail, 14 mV at 0.7 V, and the block is flat
so the whole limit is its own. The M1 and M2 rails together are about
28 ohm/um with the flow's layer resistances. At an average current density of
4.4 uA/um2 outside the macros, a rail fed from M5 straps at a pitch P drops
about 8.3 uV x (P/um)^2, under 1 mV for any pitch up to 10 um. Most of the
budget is therefore left to the via stacks and the M5 to M7 straps, where the
hash columns and the cache macros draw the most current. The sign-off drop
analysis uses the macro powers above.

SLVT cells are limited to 25% of all cells, about 12,000 at 48,000, for the
SoC's leakage budget. LVT is unrestricted. The project measures the share on
the final netlist.


10 Revision B provision
=======================

10.1 Acknowledgment rule
------------------------

Rev B adds one rule after netlist freeze. With ``CTRL.ACK_RULE`` set, a cache
hit whose stored sequence number s is not yet covered by the partner's
cumulative acknowledgment is sent in full. The number is taken as
unacknowledged when

   (s - ack - 1) mod 2^16 < 512

where ack is ``ack_seq_q``, the acknowledgment registered at the start of
the decision cycle, the same for both decisions of the cycle.

The bound follows from the outstanding limit. Let next be the next number to
be allocated and release the oldest frame not yet completed. At most 512
frames are outstanding, so next - release <= 512 modulo 2^16. A completion
is released only after the partner's acknowledgment covers it, so every
number before release is acknowledged and ack lies in release - 1 to
next - 1. Hence next - ack - 1 <= 512, and every unacknowledged number s,
from ack + 1 to next - 1, gives (s - ack - 1) mod 2^16 <= 510. Every
unacknowledged hit is therefore sent in full. An entry acknowledged long ago
is judged acknowledged unless it is older than about 65,000 frames and its
number aliases into the 512 values above ack. It is then mirrored in full,
which is safe. At most 512 of the 65,536 numbers alias, so the residue is at
most 1/128 (0.8%) of hits on such old entries. The reference model checks
next - ack - 1 <= 512 at every decision.

Unlike a compare against both ack and next, the rule needs neither
``next_seq`` nor a wrap flag. With the borrow b = 1 when s[8:0] <= ack[8:0],
a number is unacknowledged exactly when s[15:9] = ack[15:9] + b modulo 2^7.

A converted hit sends a data frame. It costs 17 credits and follows the stall
rules of a data frame, issues a NEW reference-count request, completes with
``cpl_dedup`` = 0, counts in DATA_FRAMES and keeps its slot until the frame is
sent. It inserts nothing and leaves the matched cache entry in place, and its
window reservation is released at the decision. A window hit, including a
match on the older decision of the same cycle, is always sent in full while
the bit is set, because its frame was decided only a few cycles earlier.
``CTRL.ACK_RULE`` resets to 1 in rev B, and ID reads 0x4457_4D0B. In rev A
bit 1 of CTRL is reserved and reads 0.

10.2 Structure
--------------

Each of the result queue's four slots (``WINDOW_DEPTH`` = 4) judges its own
stored number against ``ack_seq_q`` from its registers, so the flag of a slot
is ready one compare after the clock. Each head takes its flag through the
rotated one-hot read pointer (``head_unacked``), from the pointer flops'
own outputs. The decide stage forms the frame kinds as

   hit0 = match0 and not (ACK_RULE and (window hit 0 or unacked 0))

   hit1 = match1 and not (ACK_RULE and (older match or window hit 1 or unacked 1))

where match is rev A's hit. The victim choice and the window allocation
follow the match, and the credit charge, the stall, the pushes, the segment
slot release and the frame counters follow the kind. The change costs three
flops (the CTRL bit and one bit in each configuration register of the
crossing), four slot compares and the selects. The decide and APB region
keeps its placement density below 60% so that up to 300 cells can be added
or moved there.

10.3 ECO on the rev A database
------------------------------

The ECO is a script on the routed rev A database, proved equivalent to the
changed RTL, with the new flops on existing clock leaves and scan chains. The
registered flags that feed rev A's hit logic stay as they are. The loads of
that logic that need the kind instead of the match read a copy of it on
flags that already carry the rule: the window flags and the older match are
cleared by ACK_RULE, cache hit 0 by ACK_RULE with window hit 0 or the
unacknowledged flag of head 0, and cache hit 1 by ACK_RULE with the older
match, window hit 1 or the unacknowledged flag of head 1.

The slot compares are instanced cells, three gates deep for the low nine
bits (generate and propagate, 3-bit lookahead, carry) and two for the high
seven (bit equality, AND), with f = c ? (s[15:9] = ack[15:9]) :
(s[15:9] = ack[15:9] + 1) at the top. The second equality compares s XOR
ack with ack XOR (ack + 1), whose bits are ANDs of the low ack bits, so no
adder is in series. The read pointer and ACK_RULE are ANDed first, so each
head's flag is one AND-OR of the four slot flags.

The flags come too late for rev A's decide logic, which takes about 0.49 ns
from the copied flag logic to the sequence registers. The copy therefore
reads both flags as 0, and rev A's gates behind it compute that cofactor.
The gates between the copy and the nets whose rev A required time at the
slow corner is later than a set point are copied once for each other value
of the flags that they depend on, and a two- or four-way select on the flags
drives the loads past those nets. Buffers inside the set point are passed
through in the copies, clock gates and clock buffers are not touched, and
the set point follows from the flags' arrival in the timer's frame, with
clock latency. A new cell that reads a slot's stored number is placed at
that slot's register, a new cell that drives only rev A cells at the mean
of its loads, and every other new cell at the mean of its placed
neighbours. After the incremental global route, the nets that reach new
cells are buffered and sized, and every rev A cell keeps its size and
place. Each attempt is judged there, with estimated parasitics on every
new or changed net and rev A's extraction on every other net, the clock
nets among them. The decide cycle's slack at the slow corner is reported
there. The make routes the attempt whatever that figure, so that a miss is
carried through to the sign-off run and its records (``ECO_ROUTE_ANYWAY``
set empty stops it before the route instead).

After the detailed route, the routed database is extracted and cells on
setup paths within 10 ps at the slow corner take the super-low threshold
variant of their master, which has the same size, pins and obstructions,
so that no cell or wire moves: first the ECO's new cells, then the driver
of any pin within 5 ps of the slew limit, and last the slowest rev A stage
of the worst path through a new cell, one swap at a time. Each swapped
rev A cell counts against the ECO limit as a resized cell, so the rev A
swaps stop where added, moved and resized cells reach 460. Flops, clock
gates, tie cells and clock-net cells keep their masters, and a swap on a
hold path below 0 ps is taken back.


11 Verification
===============

A cycle-exact reference model is written from this specification and the
interface before the RTL. The self-checking top-level testbench is written
from the same documents by someone other than the RTL author and compares
every port with the model beat for beat. Its runs are listed in the following
table.

===================  ==========================================================
Run                  Covers
===================  ==========================================================
``test=workload``    Sustained ingest at 60% hits spread evenly, hits repeating
                     data at least 256 frames old, partner acknowledging after
                     200 cycles. Prints ``FIGURE ingest_pct``, which must be at
                     least 99. Rev B adds a short-reuse setting that reports
                     the converted share.
``test=collisions``  Both lanes in one set in the same and consecutive cycles,
                     bank conflicts, victim choice, window and cache hits,
                     ``DEDUP_EN`` = 0
``test=stalls``      Every stall kind, a full window behind a credit stall with
                     same-bank misses on both lanes, a stalled pair in age
                     order, the 512-frame limit with reference-count
                     acknowledgments held back, a held lookup while the
                     window's inserts are written, pair sets that differ in
                     one set bit, and eviction order within a set
``test=wrap``        Sequence numbers past 0xFFFF, with a CRC error early so
                     that numbers come round into the old errored range, the
                     frame counters read after more than 2^16 frames, and
                     credit saturation
``test=resets``      Each reset alone and both together at minimum length, in
                     mid-traffic, mid-segment and in each cycle of a crossing,
                     from a random start state, an access in the first cycle
                     after each reset, stale acknowledgments after a core
                     reset, reads late in a long core reset, a SYNC
                     acknowledged in its handshake cycle from power-up (seed
                     2) and after core resets with an older SYNC still owed
``test=link``        Initialization, lost INIT and lost reply, retry with a new
                     epoch, old-epoch and surplus replies, acknowledgments
                     outside the outstanding range, unknown message types
``test=crcerror``    CRC error reports mid-traffic, during a data frame, with a
                     hit held by a stall, and a second report during recovery
``test=apb``         Every register and field, unmapped addresses, accesses
                     during a crossing turn, status read at once after an APB
                     reset during traffic, a segment cut at its 16th beat
``test=ackrule``     Rev B only. ``CTRL.ACK_RULE`` at reset, read back,
                     through the crossing and after each reset. Converted
                     cache hits and their credit, window and same-cycle
                     matches, pairs of cache hits on entries at ack, ack + 1
                     and ack + 2 given exactly 17, 18 and 34 credits, a hit
                     510 above ack with 511 frames outstanding, hits 511 and
                     512 above ack on aliasing entries on both sides of
                     0xFFFF, entries at 0xFFFF and 0x0000 with ack 0xFFFF,
                     an entry older than 32,768 frames, and CRC-error
                     recovery with converted hits outstanding
===================  ==========================================================

Coverage reaches 90% of lines and branches from RTL freeze, and mutants run in
CI from the first landing whose testbench passes. A scan shift simulation
passes a pattern through every chain, and a short four-state simulation shows
no unknown control output after reset. A bench of the crossing loop alone
gives each snapshot wire its own delay of up to 0.9 ns, applies 2,000 core
resets of 4 to 300 ns at every phase of ``apb_clk`` and a power-up with the
APB reset released first, and checks every read against the values that the
core held in the 60 ns before it.

The frame, credit, acknowledgment and release protocol is model-checked in
Murphi with ``model/link_messages.m``, and the decide pipeline with its
queues, window, inserts and stalls with ``model/decide_pipeline.m``. Both run
with ``make model`` outside CI, at the smallest sizes at which requests
collide, and check ownership, data, order and freedom from deadlock. A message
that a state does not expect is an error in the message model. Each model
states its sizes and what it leaves out, must finish within five minutes, and
every counterexample becomes a bench case.

The message model keeps three of the rules above as switches, because each
closes a hazard that the model exposes when the switch is off. The INIT wait
after a core reset (section 4.2) keeps a reply from before the reset from
bringing the link up. The SYNC handshake condition and the metadata engine's
drop of unacknowledged requests (section 4.4) keep a stale acknowledgment from
being counted after three core resets in a row. The partner answers an INIT
only with an empty buffer, so that its reply can grant the whole buffer.
