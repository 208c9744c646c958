===================================================
balance-1: clock balance on global-route parasitics
===================================================

1 Cause
=======

In signoff-2 the tree was balanced on the placement estimate only. On the
router's parasitics the register spread grew from 82.8 ps to 132.4 ps at
SS, and the port registers moved to +42.8 ps from the mean (+51.4 ps after
detailed routing, against the limit of 50 ps). The worst setup path ran
from a lane 1 input register clocked at 514.7 ps into a hash register
clocked at 422.6 ps.

A listing of the register latencies on the router's parasitics showed
that the outliers sit inside gated groups. The balance moved each gated
group as one unit at its clock gate, while the leaves below one gate
spread by up to 40 ps. The leaf ``clock_slew_cts_774`` under the lane 0
hash state gate was 74 ps late, and two leaves under a decide window gate
41 ps early.

2 Fix
=====

A new stage, ``flow/balance.tcl``, runs between global routing and the
repair of ``flow/route.tcl``. Inside an incremental global route it
balances the gated groups (three rounds, a delay buffer for a group over
12 ps early, one level up for one over 22 ps late), then every buffered
leaf as a unit of its own (two rounds, 15 ps and 25 ps), and then hangs a
port register that is over 35 ps late at either corner one level higher.
Each round is legalized and routed globally before it is timed again.
Repair runs in the next session, because ``repair_design`` in the same
session stopped with ``[ERROR EST-0104] inconsistent parasitics state``
after the edits.

3 Runs
======

Both runs started from the global-route database of signoff-2, at 8
threads. gr1 balanced the groups only, gr2 the groups and the leaves. The
figures are the flow's own on global-route parasitics, after the repair of
``flow/route.tcl``.

===============================  ==========  ==========  ==========
Figure                           signoff-2   gr1         gr2
===============================  ==========  ==========  ==========
Register spread SS               132.4 ps    115.7 ps    84.3 ps
Register spread FF               101.8 ps    86.2 ps     74.5 ps
Port registers from the mean     +44.0 ps    +29.6 ps    +30.5 ps
Clock buffers                    2,752       2,755       3,154
Hold WNS at FF before repair     -51.9 ps    -43.0 ps    -26.2 ps
Setup WNS at SS after repair     +6.9 ps     +3.3 ps     +0.2 ps
Hold WNS at FF after repair      +11.6 ps    +11.3 ps    +11.4 ps
===============================  ==========  ==========  ==========

The leaf balance added 405 delay buffers (BUFx2) and moved 82 leaves one
level up. The setup margin of 25 ps that the setup repair reaches is
taken back by the hold repair, which stops at zero setup slack, so the
detailed route starts without setup margin and the closure stage repairs
on extracted parasitics. Neither run was routed in detail.
