===============================================================
closure-2: clock pins, port registers and shift hold (stopped)
===============================================================

1 Run
=====

``flow/closure.tcl`` as committed in 1d09fae ran on the same detail-routed
database as closure-1, at 8 threads. Before the timing repair it buffered
the 40 leaf nets that had a register clock pin over 55 ps at SS (129
buffers, one for each 15 um bin of their loads) and delayed the two port
registers that were more than 40 ps ahead of the register mean. The repair
then used margins of 25 ps for setup and 10 ps for hold, with the shift-mode
input delays of scan_en and scan_in[7] added for the hold repair.

2 Result
========

The first version read shift.sdc in the same session after func.sdc for a
second hold repair, and stopped there, because a port delay that is set
against a reference pin cannot be replaced:

::

    Error: shift.sdc, 63 scan_in[7] already has an input delay with a
    reference pin, which OpenSTA can't replace or unset

With the shift delays added to func.sdc's instead, the repair reached
+10.3 ps of setup at SS and +10.0 ps of hold at FF on the stage's own
timing (the setup repair stopped short of its 25 ps margin), and 4,225 nets
lost their wires. The router then stopped in its third iteration, with 510
violations left, on a pin of a cell that the repair had not changed:

::

    [ERROR DRT-1231] Pin u_lane0.fp_handle\[20\]$_DFF_P_/D does not have access point
    Error: closure.tcl, 184 DRT-1231

3 Fix
=====

A cell placed beside the pin by the repair left it without an access point
while its own net kept its old wire. The stage now also removes the wires of
the signal nets of every cell within 0.5 um of a changed cell in its row, so
that the router can move them too. Run closure-3 repeats the stage with
that change.

4 closure-3
===========

Run closure-3 repeated the stage at commit c9e1295 with that change. The
repair gave the same figures (+10.3 ps setup, +10.0 ps hold), 2,476 cells
had changed, and their neighbours added 2,680 nets, so 6,905 nets lost
their wires. The router went from 22,172 violations after its first
iteration to 1,121 after the second, and then stopped again in the third,
on the scan input of another unchanged register:

::

    [ERROR DRT-1231] Pin u_link_tx.g_entry\[7\].entry\[80\]$_DFF_P_/SI does not have access point

The neighbours of one row are not enough. The next attempt removes every
signal wire and keeps the global-route guides, so that the router computes
pin access for the whole design again (a full detailed route of about 50
minutes here). The best routed database of this revision is therefore the
one of closure-1.

5 State of the stage
====================

Because both runs of the new version stopped in the reroute, ``flow/closure.tcl``
is back to the version of closure-1 (commit 8dd08ac), so that ``make`` builds
a final database. The steps of closure-2 and closure-3 (slow clock pins,
early port registers, shift-mode hold, larger margins, neighbour nets) are in
commit c9e1295 and come back together with the full reroute.
