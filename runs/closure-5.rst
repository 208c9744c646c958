===================================================
closure-5: reroute in new sessions past DRT-1231
===================================================

1 Cause
=======

The closure stage of signoff-2 stopped three minutes into its incremental
route on the scan enable pin of a register that the repair had not changed:

::

    [ERROR DRT-1231] Pin u_cache.u_order.g_entry\[1\].data_q\[0\]$_DFF_P_/SE does not have access point

The pin access step of that session had found an access point for every
pin (``#stdCellPinNoAp = 0``), and the register's scan enable net kept its
wires from the full route. A database written just before the route shows
no new or resized cell beside the register within one site, so the stop
is not the abutment that closure-4 fixed. The router also leaves its state
unusable after the stop, so a second route in the same session is no
remedy (signoff-2 kept 2,780 violations that way).

2 Fix
=====

The closure stage is split in two. ``flow/closure.tcl`` repairs, legalizes
the changed cells, removes the wires of their nets and writes
``closure_pre.odb``. ``flow/closure_route.sh`` then runs
``flow/closure_route.tcl`` in a new OpenROAD session for each attempt.
When an attempt stops on DRT-1231, the stuck pin's instance is listed, and
the next attempt also removes the wires of every signal net on the cells
within 1 um of it. The fourth attempt routes every signal net again from
its guides, and only when that stops as well is the detail-routed database
kept without the repair.

3 Run
=====

The new stage ran on the detail-routed database of signoff-2 at 8 threads.
The repair was the same as in signoff-2 (730 cells, 1,565 nets).

=========  =================================================  ===========
Attempt    Result                                             Minutes
=========  =================================================  ===========
1          DRT-1231 on ``g_entry[1].data_q[0]/SE``            3
2          36 nets removed, DRT-1231 on
           ``u_link_tx.link_tx_data[25]/SE`` (iteration 2)    12
3          60 nets removed, 0 markers after 4 iterations      20
=========  =================================================  ===========

Both stops were on the scan enable pin of an SDFHx1 whose net had kept its
wires. The third attempt wrote the database with no marker and no antenna
violation. The script of that attempt was edited while it ran, so the
session ended on a Tcl error after ``write_db`` and the summary, and the
database was used as written.

A separate session extracted the routed database and timed it with the
functional constraints.

=========================  ===============  ===============
Figure                     signoff-2        closure-5
=========================  ===============  ===============
Setup WNS at SS            -34.2 ps         +9.6 ps
Hold WNS at FF             -2.8 ps          +8.3 ps
Slew violations at SS      50 (341 ps)      3 (342 ps)
=========================  ===============  ===============

The three slew violations are loads of one net, a BUFx3 (``place5808``)
that drives eight XNOR gates over about 50 um, which repair_design left.
The stage now upsizes a buffer that still misses the slew limit after
repair_design to BUFx12f of its threshold voltage; on this database that
left no violation. Sign-off did not run on this database.
