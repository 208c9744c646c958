=========================================================
eco-2: rev B patch by function (equivalence undecided)
=========================================================

1 Run
=====

``make eco-place`` (mk/eco_flow.mk, flow/eco.tcl) ran on the routed rev A
database of signoff-2 (not the signed-off database of signoff-4), with the patched RTL of ``make eco-sources``
synthesized with the settings of rev A. The patch, its own proofs,
legalization and the incremental global route take about 12 minutes. The
detailed route (flow/eco_route.tcl) then ran in sessions of its own, each
about 35 minutes at a peak of 25 GB. The first stopped on a pin without
access (DRT-1231) on ``u_cache.u_order.g_entry[1].data_q[0]/SE``, a cell
that the patch does not touch. The second, with that cell's nets and its
neighbours' unrouted, routed clean but stopped at the fill, whose list
lacked the SLVT cells. With that list fixed, the attempt ran again from
the same database and list of stuck pins, outside make. One such try was
stopped at its start to leave the memory to the rev A polish route of
signoff-4, and the next finished with 0 router
markers and 0 antenna violations.

2 Method
========

Rev A computes ``hit0``, ``hit1`` and ``older_hit1`` in a region of 48
gates that read only six flag registers (``dedup_enable``, the window and
cache hit flags of both heads and ``head_older_match``). The region's
truth tables over the flags, the rule and both unacknowledged bits were
compared exhaustively (512 inputs) with the RTL: rev A's hit flags are
rev B's match. On virtual flags, which the rule clears for a window hit,
an older match or an unacknowledged cache hit, the same region gives
rev B's frame kind. Each of the 247 loads outside the region either keeps
its net (the match) or reads the region's value on the virtual flags (the
frame kind).

The loads that move were chosen by simulation against the rev B netlist
and then proved. Random patterns alone left many loads undecided, as in
eco-1, so each failed SAT proof of the 277 endpoints behind the region
(Yosys, register outputs as free inputs) added its counterexample and its
neighbourhood to the patterns. Four counterexamples were needed before
the proof held with 49 loads moved.

The new logic is one module synthesized on its own with the rev A
settings (ABC speed script, 1000 ps, the same cells barred). The five
16-bit compares (``ack_seq_q >= next_seq`` and, for each head,
``s > ack_seq_q`` and ``s < next_seq``) are ripple chains of majority
cells instanced as such. The stored number ``s`` is taken from the D
input of ``push0_reference`` and ``push1_reference``: it equals the head
payload whenever the window flag is clear, and the rule ignores the
compare when it is set. Each new flop copies the D logic of its sibling
(``dedup_enable`` and ``loop_dedup_enable`` of both sides) with its own
output and input put in, and ID bit 0 and CTRL bit 1 are added to the D
input of ``apb_prdata``.

3 Result
========

The patch and the checks gave the following figures.

=======================================  ==========================================
Item                                     Result
=======================================  ==========================================
Cells added                              128 (3 flops, 80 compare cells, 45 other)
Cells removed                            8 (buffers and gates left unread)
Cells moved or resized                   0
Pins rewired                             51 (49 rule loads, 2 read data inputs)
Own proof, flag region                   277 endpoints proved after 4 counterexamples
Own proof, patched cones                 282 endpoints proved with the mapped cells
Fresh patterns, whole design             3 sets of 2,048, no difference
Own check (scripts/check_eco.tcl)        PASS: 128 added and 0 moved (limit 300),
                                         clock tree, 1,076 pins and 18 macros
                                         unchanged
Check self-test                          limit, clock and missing cases each FAIL
Detailed route                           0 router markers, 0 antenna violations
GDS stream (make eco-gds)                written
Scan flush (tests/scan_shift.sh)         16 passed, 0 failed
Sign-off equivalence                     ERROR: 224 registers undecided, none differ
=======================================  ==========================================

The sign-off check on the routed database
(``signoff run signoff/dwm_top_revb.toml -D build=BUILD --only equiv``)
reports:

.. code-block:: text

   ERROR equiv        5 of 6 items passed, 746 s
           error registers: 224 of 8153 registers' next states are undecided:
           u_lane0.u_hash.crc_term_q[0], u_lane0.u_hash.crc_term_q[10], ...
   SIGNOFF FAIL dwm_top-revb (not signed off): 0 passed; failed: equiv

Every undecided register lies in the CRC and fingerprint hash of the lanes
(``crc_term_q``, ``fp_term_q``) or in ``u_link_tx.link_tx_data``, none in
the patch's fan-out. The unpatched rev A database against the same rev B
netlist leaves 298 such registers undecided and 184 that differ, and
eco-1's run left 296 undecided. A run on the database before the
detailed route gave the same 224. The undecided points come from the two
syntheses mapping the XOR trees differently. A cone proof of the 224
registers with ABC (``cec``) did not finish in 25 minutes either.

4 Timing
========

The decide cycle was timed on extracted parasitics before and after the
patch (make eco-report).

=============================  =============  ===================================
Slow corner                    Rev A          Rev B patch
=============================  =============  ===================================
Decide cycle, setup            120.3 ps       -1,549.3 ps (result slot select to
                                              the enable of ``u_seq_gate``)
Setup WNS                      (not timed)    -1,574.7 ps
Hold WNS, slow and fast        (not timed)    -1.2 ps and -6.4 ps (TNS -8.8 ps)
=============================  =============  ===================================

The critical path runs through the reference multiplexer, the 16 majority
cells of a ripple compare (about 840 ps at the slow corner), the rule and
rev A's credit and decide logic. The same function mapped by ABC's speed
script took 217 cells and an estimated 400 ps, which would still miss the
cycle by roughly a nanosecond, since the compare starts from the reference
multiplexer and the credit logic follows the rule. With global-route
parasitics the fast-corner hold misses lay on the new paths from
``apb_paddr`` and ``apb_pwdata[1]``, which carry no hold buffers. The
extracted paths were not inspected.

5 Not run and open
==================

The patch is not signed off: the equivalence check ends in ERROR on
points outside the patch, and only that check was run. The decide cycle
needs a repair of about 1.6 ns, which no ECO of this size gives, and the
hold misses are not repaired. The route's first stop cost a full attempt,
and the second lost its routed result to the fill error, because the
stage writes no database between the route and the fill.
