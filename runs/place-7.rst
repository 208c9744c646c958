=====================================================
place-7: free placement again, lane hash check
=====================================================

1 Cause
=======

In signoff-12 the placement of 3e71c3b held the 1,180 decide-cycle
registers FIRM in the center column and placed their logic freely. Lane 1's
hash registers then lay at x = 153 to 205 um (5th to 95th percentile,
median 187 um), east of lane 1's column (83 to 160 um) and of lane 1's input
registers at x = 89 to 117 um near the south edge. The input registers'
nets ran to the hash over 40 to 60 um. On the final database, for example,
``u_lane1.in_data_q[64]`` at (96, 3) um drives loads at x = 97, 101, 130
and 146 um. These nets and the placement buffers behind them carry the 149
slew violations and the one setup miss of signoff-12.

2 Change
========

``flow/place.tcl`` is that of bb33f81 again, and the Makefile pins 8
threads for rev A's stages, the count at which signoff-9's rev A was
placed (6100a3f). ``scripts/check_floorplan.tcl`` replaces the item
``decide_column`` with ``lane0_hash`` and ``lane1_hash``, which fail when
fewer than half of a lane hash's registers lie in its lane's column.

3 Run
=====

``make place`` ran at the tree of 6100a3f, 8 threads, on the synthesized
netlist, floorplan and power grid of signoff-12 (same content). The
placement equals signoff-9's in its HPWL.

======================  ==================  ==================
Figure                  place-6 (3e71c3b)   place-7 (6100a3f)
======================  ==================  ==================
Threads                 12                  8
HPWL after detailed     not recorded        540,884.8 um
placement
Cells (no taps)         55,609              54,667
Setup WNS / TNS         -58.6 ps / -0.58 ns -45.5 ps / -0.34 ns
Hold WNS (ideal)        +11.3 ps            +11.2 ps
Lane 0 hash in column   66% (signoff-12)    73%
Lane 1 hash in column   16% (signoff-12)    64%
======================  ==================  ==================

The floorplan check on signoff-12's placed database and on this one:

::

   FAIL lane1_hash             31 of 198 hash registers in x 83 to 160 um (16%, at least 50%), first outside u_lane1.u_hash.crc_term_q\[0\]$_DFF_P_ at x 194.7 um
   PASS lane1_hash             127 of 198 hash registers in x 83 to 160 um (64%, at least 50%), first outside u_lane1.u_hash.crc_term_q\[0\]$_DFF_P_ at x 183.4 um

4 Open
======

This placement spreads rev A's decide logic over about 200 um again, which
is what lengthened rev B's rule paths in signoff-10 and signoff-11. The
threshold of one half lies between the two placements' figures above. It
was set from these two databases only.
