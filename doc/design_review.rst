==========================================
Ponderosa-DWM design review
==========================================

The architecture plan was reviewed before design work by reviewers who had
only the requirements and the plan, and who worked concrete cases through it.
A second review worked further cases through the corrected plan. The rev B
decide-cycle fix, which changed the architecture of rev B after its first
routed attempt missed timing, was reviewed twice more: once on the proposed
fix (RB-1 to RB-5), and once by a reviewer with only the requirements, the
changed specification section and the RTL patch (RB-6 to RB-10). Every fault
shown is listed below with its fix, which is now part of Ponderosa-DWM
specification and Ponderosa-DWM interface.


1 Results
=========

The faults of the first review (DR) and the cases of the second (R2) are
given in the following table. Bench runs are named by their ``test=`` value,
and runs/ holds the records of the flow runs.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - Case
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - DR-1
     - After reset the credit count is zero and misses queue. A grant lets
       four same-bank misses fill a window of four while two later lookups
       have already read their banks, so no insert may write and no entry
       can retire while those two wait for an entry.
     - High
     - A fingerprint starts its lookup only when a window entry is free for
       it, counting every lookup in flight.
     - ``test=stalls`` (full window behind a credit stall, same-bank misses
       on both lanes), ``model/decide_pipeline.m`` (deadlock)
   * - DR-2
     - Lane 1's fingerprint is final one cycle before lane 0's equal one and
       a credit stall holds both. Ordered by lane, the younger is sent in
       full and the older becomes a reference to it, and its completion
       leaves first.
     - Medium
     - Decisions follow the cycle in which fingerprints became final, lane 0
       first only on a tie, and the younger of a pair sees the older.
     - ``test=stalls``, ``test=collisions``, ``model/decide_pipeline.m``
       (order)
   * - DR-3
     - A core reset while the block holds the partner's whole grant restarts
       the credit count at zero with nothing left to return, so ingest stops
       for good. Acknowledgments of frames sent before the reset can also
       cover new frames.
     - High
     - After a core reset the link is initialized again. ``link_rx`` is
       ignored until the reply with the full grant and the acknowledgment
       base, and the lanes stay not ready until then.
     - ``test=resets`` (core reset in mid-traffic, stale acknowledgments),
       ``model/link_messages.m`` (resets)
   * - DR-4
     - A core reset after beat 6 of a segment makes the lane take beat 7 as
       a first beat, and every later segment is cut at the wrong offset.
     - High
     - Each lane has a first-beat port (``laneI_first``). After a reset or a
       cut-short segment the lane drops beats until the next first beat.
       The south edge grows to 972 pins.
     - ``test=resets`` (core reset in mid-segment on each lane)
   * - DR-5
     - The partner reports a CRC error on data frame 1,000. If the
       acknowledgment passes it, the completion is released with no copy
       stored and later hits name it. If it stops, release stops and the
       block stalls after 512 frames.
     - High
     - CRC-error recovery stops decisions. Earlier frames complete, the
       errored range completes with ``cpl_error``, the cache and window are
       cleared and the link is initialized again.
     - ``test=crcerror``, ``model/link_messages.m`` (error reports)
   * - DR-6
     - Rev B. An entry stored as 0x0100 and acknowledged at once reads as
       unacknowledged 40,000 frames later (ack 0x9D40) under a half-range
       compare, and about a quarter of a long-lived cache is mirrored in
       full.
     - High (rev B)
     - In rev B, s counts as unacknowledged only when (s - ack - 1) mod 2^16 <
       (next - ack - 1) mod 2^16, a range of at most 512. Entries that alias
       into it are mirrored in full, which is safe, and the specification
       states the residue. The fix of rev B's decide cycle later replaced
       the bound by 512 (RB-2).
     - ``test=wrap`` in rev B (compare at the wrap, entries older than
       32,768 frames)
   * - DR-7
     - Rev B. The stored number is selected about 320 ps into the decide
       cycle, and a 16-bit compare after it adds about 220 ps against a
       150 ps reserve.
     - Medium (rev B)
     - In rev B, the compare starts from the registered payload, ack and
       ``next_seq`` in parallel with the window compare, and a window hit is
       always sent in full. One gate is added in series.
     - Rev B routed timing at the slow corner, decide slack before and after
       in the ECO run record in runs/
   * - DR-8
     - A macro clock offset of 50 ps at the slow corner is 29 ps at the fast
       one, where the macros' 50 ps hold needs about 33 ps. The 1,832 macro
       inputs miss hold by about 3 ps.
     - Medium
     - The offset is specified at the fast corner, at least 40 ps (about
       70 ps at the slow corner). Hold buffers still needed count within the
       cell estimate.
     - Hold at the fast corner on every macro input in the first routed run
       in runs/, and sign-off timing. Run closure-1 gives +12.7 ps at the
       macro inputs (flow extraction); the macro clocks were 44 to 61 ps ahead
       of the registers at FF after the tree (run cts-2)
   * - DR-9
     - Rev B. With a 1 us acknowledgment latency and hits spread over the
       last 1,024 frames, 12% of hits become data frames, the hit ratio falls
       to 52.7% and ingest to about 93%.
     - Medium (rev B)
     - In rev B, the workload states its acknowledgment latency (200 cycles) and
       reuse distance (at least 256 frames), and a short-reuse setting
       reports the converted share and its own ingest figure.
     - ``test=workload`` in both revisions, its short-reuse setting in rev B
   * - DR-10
     - The north band was drawn exactly 84 um tall with no halo. At six M5
       tracks lane 0, lane 1 and ``link_tx`` need 81.2, 81.2 and 74.6 um
       against 79, 79 and 73 um drawn.
     - Medium
     - Macros get 2 um halos and the band boundary lies below the cache
       halo. Pins use five M5 tracks (0.24 um), 972 pins in 233 um, and the
       column edges follow the pin ranges.
     - ``scripts/check_floorplan.tcl`` in CI (pin sides and order, halos,
       utilization), the first placed run in runs/
   * - DR-11
     - An outline of 20,400 um2 less 14,233 um2 of macros leaves 6,170 um2.
       The 5,900 flops take 2,151 um2 and the hash XORs 2,746 um2, which
       leaves less than a NAND2 for each of the other 17,840 cells.
     - Medium
     - The outline is sized for about 21,000 um2 of macros and cells at 52%
       (284 x 142 um) and recomputed from the first synthesis.
     - Cell count and area of the first synthesis in runs/
   * - R2-1
     - The 512-frame limit counted from the partner's acknowledgment. With
       reference-count acknowledgments held back, the partner acknowledges
       ahead and frame N+512 overwrites the completion record of frame N
       before it is released.
     - High
     - The outstanding count is taken from the release pointer
       (``next_seq`` less ``release_seq``).
     - ``test=stalls`` (512-frame limit with reference-count
       acknowledgments held back), ``model/link_messages.m``
   * - R2-2
     - A lookup that read a hit before a CRC error report and waited through
       recovery kept its hit, and its segment was sent as a reference to a
       copy the partner never stored.
     - High
     - Recovery drops the registered hit of every undecided lookup, which
       then misses the cleared cache and can still match a segment decided
       after the recovery.
     - ``test=crcerror`` (report while a hit is held by a stall)
   * - R2-3
     - After a core reset, acknowledgments of reference-count requests issued
       before it were credited to new requests, and completions were
       released before their counts were updated.
     - High
     - The first request after a core reset is a SYNC, and acknowledgments
       are ignored until the one marked with ``rc_ack_sync``.
     - ``test=resets`` (stale reference-count acknowledgments after a core
       reset), ``model/link_messages.m``
   * - R2-4
     - One lost initialization frame, or a lost reply, left the block waiting
       for good and stopped ingest.
     - High
     - INIT is repeated every 1024 cycles with a new epoch. Replies of an old
       epoch and surplus replies are ignored.
     - ``test=link`` (lost INIT, lost reply, old-epoch and surplus replies),
       ``model/link_messages.m``
   * - R2-5
     - Rev B. The plan did not say whether a converted hit is inserted into
       the cache, so the RTL and the model could differ.
     - Medium (rev B)
     - In rev B, a converted hit sends a data frame, inserts nothing, leaves the
       existing entry and releases its window reservation.
     - ``test=collisions`` and ``test=workload`` (short reuse) in rev B
   * - R2-6
     - An asynchronous reset assertion reached the data inputs of
       synchronously reset flops, which could go metastable on the edge it
       arrived near.
     - Medium
     - Both resets pass as data through a plain two-flop synchronizer, so
       assertion is synchronous too. The two-cycle latency lies inside the
       minimum reset length.
     - ``test=resets`` (minimum length, each cycle of a crossing), the
       crossing check of sign-off


2 Rev B decide-cycle fix
========================

The cases of the reviews of the rev B fix are given in the following table.
The ECO records are runs/eco-4.rst and runs/eco-5.rst.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - Case
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - RB-1
     - An isolated cache hit with ACK_RULE set. The slot select on the read
       pointer's buffered net (about 220 loads) comes out at about 0.90 ns,
       so the rule enters the decide logic at about 1.05 ns against about
       0.93 ns.
     - High
     - The read pointer is taken at its flops' own output nets, each slot's
       compare sits at its slot registers, and the decide logic is expanded
       on the flags (RB-4).
     - Arrival table at the slow corner after the incremental global route
       in the ECO record
   * - RB-2
     - With a window depth of 4, compares against both ack and ``next_seq``
       for every slot, the selects, flops and hold buffers come to about
       450 cells.
     - High
     - The rule is (s - ack - 1) mod 2^16 < 512, derived from the
       outstanding limit in specification section 10.1. It needs no
       ``next_seq`` and no wrap flag.
     - Rev B ``test=ackrule`` (edges ack + 1, ack + 512, ack + 513, across
       the wrap), the model's bound assertion, the ECO's cell check
   * - RB-3
     - With read_slot = 0000, a hit at head 0, ack = 0xFFFF and
       ``next_seq`` = 0x0001, a compare of the selected payload gives a data
       frame and per-slot flags masked by read_slot give a reference, so the
       ECO's proof fails.
     - High
     - The RTL patch is written in the per-slot form. The result queue forms
       one flag per slot and exports the heads' flags through the rotated
       read pointer.
     - The ECO's own proof, and the equiv and rtl checks of rev B sign-off
   * - RB-4
     - 18 credits, two cache hits, head 0 unacknowledged and head 1
       acknowledged. The right outcome is a data frame and a reference in one
       cycle. A split of decide1 on one rule bit gives 34 credits or two
       references.
     - Medium
     - The logic behind the rule is expanded on both flags, every net with
       each combination that it depends on, and a two- or four-way select
       drives its loads. Clock gates and clock buffers are not touched.
     - Rev B ``test=ackrule`` (pairs at 17, 18 and 34 credits), setup at the
       slow corner on every decide endpoint
   * - RB-5
     - The placed timing of eco-3 gave -1,063 ps at the gate enable, the
       extracted figure -1,511 ps, because new and rewired pins carried no
       parasitics.
     - Medium
     - Each attempt is judged after the incremental global route, with
       estimated parasitics on every new or changed net and rev A's
       extraction on every other net, the clock nets among them, and is
       routed only with the decide cycle met.
     - Tables of global route, detailed route and sign-off figures in the
       ECO records. Attempt 3 was judged without parasitics on the new nets
       (eco-4), attempt 4 without any on rev A's clock nets, 115 to 145 ps
       too kind, and attempt 5 is 24 to 28 ps too kind (eco-5); a threshold
       swap after the route closes the rest, setup +1.1 ps at SS in
       signoff-7 (eco-6)
   * - RB-6
     - CRC error for S = 100 with E = 110. If the reply's base were 99, the
       outstanding numbers would reach 620 while ack stays 99, and entry 620
       would be judged acknowledged.
     - High
     - None needed. The reply's base is the INIT's ``next_seq`` - 1 (Ponderosa-DWM
       interface, link messages), and decisions resume only after the reply
       and the release of S to E-1, so ``next_seq`` - ack - 1 is 0 at the
       first decision after recovery. The model checks the bound at every
       decision.
     - ``test=crcerror`` with the model's bound assertion
   * - RB-7
     - Four slot compares and the selects synthesize to about 206 cells, and
       an expansion beyond the fanout of decide0 and decide1 would exceed
       300 cells.
     - Medium
     - The compare is instanced at three gates of depth, and the expansion
       ends at the nets whose rev A required time reaches the set point, so
       that rev A's buffer trees stay behind it. The ECO's own check counts
       the cells.
     - The ECO's cell check on the final rev B database
   * - RB-8
     - The plan gave the flags' arrival without clock latency (0.35 ns) and
       the set point with it (1.05 ns), so the two cannot be compared.
     - Medium
     - Every figure of the ECO record is in the timer's frame, with clock
       latency. The set point follows from the flags' arrival there.
     - Arrival table in the ECO record
   * - RB-9
     - ACK_RULE = 1, older match, cache hit 1, no window hit and no
       unacknowledged flag. The text's virtual cache flag left hit 1 set,
       where the RTL clears it.
     - Low
     - The text names the older match among the terms that clear cache
       hit 1, as the RTL and the ECO script do.
     - The ECO's own proof
   * - RB-10
     - A driver written for rev A writes CTRL = 0x1 to set DEDUP_EN and so
       clears ACK_RULE in rev B without notice.
     - Low
     - The interface requires CTRL to be written by read-modify-write.
     - Ponderosa-DWM interface, register map

