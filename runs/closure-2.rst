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
