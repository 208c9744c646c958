======================================================
eco-7: the slot compares placed at the slot registers
======================================================

1 Run
=====

On the rev A database of signoff-8 the ECO added 461 cells, 150 of them
repair buffers, against 452 with 125 on the database before the port
mends. This record reads where the buffers went and gives the stage's
result with the change of this commit. The ECO stage (``flow/eco.tcl``)
ran on signoff-8's rev A final database and its netlist of rev B, in a
scratch folder at 4 threads, up to its global route and judgement. The
detailed route, threshold swap and sign-off were not run on it, because
they share memory with the release run that followed.

2 Cause
=======

Each new cell started at the mean of the placed cells on its nets. The
first level of a slot compare reads one stored bit of a result slot
(``u_cache.u_result.g_slot[*].fixed_reg``, at x 125 to 188 um) and one bit
of ``u_decide.ack_seq_q`` (x 247 to 257 um), so it came to rest between
them. The XNOR of slot 0 bit 14, for example, was placed at (217.2, 58.9)
um, 45 um from its register at (174.6, 69.9) um. The repair then buffered
both ends. Of its 150 buffers, about 100 hung on the 64 stored bits (one to
three per register) and 30 on the acknowledgment bits.

3 Change
========

A new cell that reads a stored number of a result slot is placed at that
register and stays there, and the other new cells follow by the mean of
their neighbours as before. That anchors 96 cells. The 64 stored bits keep
short nets, and only the 16 acknowledgment bits cross the 70 um from the
decide unit, so the acknowledgment side is where the repair buffers.

4 Result
========

Both columns are the stage on signoff-8's rev A database, with the same
netlist of rev B.

=================================  ==================  ==================
Figure (SS)                        signoff-8           this change
=================================  ==================  ==================
New logic and flops                306 + 3             306 + 3
Repair buffers (design + timing)   0 + 150             8 + 97
Hold buffers                       2                   2
Cells added                        461                 416
Decide cycle before repair         -429.2 ps           -476.2 ps
Decide cycle after global route    +28.0 ps            +23.0 ps
Setup WNS after global route       -53.7 ps            -66.7 ps
Setup TNS after global route       -295.5 ps           -425.3 ps
=================================  ==================  ==================

Of the 105 buffers, 34 hang on stored bits (a buffer that takes the rev A
loads and the scan input off a register whose compare cells sit next to
it) and 23 on acknowledgment bits. The worst path after global route no
longer runs through a compare. It starts at ``u_decide.seq_plus1[9]``,
runs through rev A's window compare and the rule's expansion into
``u_cache.in_window[0]``, and is one that the threshold swap after the
route has to mend, as in signoff-8 (-50.8 ps after its route, 21 swaps).

5 Not run and open
==================

- The detailed route, the threshold swap and sign-off did not run on this
  result, so the resized cells and the final slack are not known here. The
  release run after this commit gives them on the new rev A database.
- The setup figures after global route are worse than signoff-8's by
  13 ps WNS, which may cost more swaps of rev A cells, and each counts in
  the own ECO check.
- The 300 cells of the specification's limit are still missed.
