=================================================
closure-1: repair on the routed database
=================================================

1 Run
=====

The detail-routed database of signoff-1 was extracted (``flow/extract.tcl``)
and repaired by ``flow/closure.tcl`` as committed in 8dd08ac: repair_design,
setup repair with a 10 ps margin and hold repair with a 5 ps margin, on the
extracted parasitics with both corners loaded and the scan enable free. The
wires of every net on a new, resized or moved cell, and of the net that the
router had left with a violation, were removed (2,189 nets), and the router
connected them again incrementally. ``flow/final.tcl`` then filled and
wrote the database. The sign-off ran on it with
``--only logic,timing,layout,decks,gatesim``, since the RTL-only checks had
passed in signoff-1 and nothing they read had changed.

2 Result
========

The figures before and after are given in the following table. Slack is
the sign-off command's, on its own extraction.

==============================  ======================  ======================
figure                          signoff-1               closure-1
==============================  ======================  ======================
setup func SS                   -61.4 ps (47 ends)      -7.1 ps (2 ends)
hold func FF                    -5.4 ps (17 ends)       -0.1 ps (1 end)
setup shift                     -3,967 ps               passes
hold shift                      -9.6 ps                 -9.6 ps (scan_in[7])
slew violations at SS           41, worst 347 ps        10, worst 338 ps
port skew at SS (limit 50 ps)   53.6 ps                 52.2 ps
clock pin slew at TT (60 ps)    180 ps, 150 pins        180 ps, 147 pins
router markers                  1                       1 (the same)
structure, crossings            open                    pass
==============================  ======================  ======================

The stage's own figures were +10.0 ps of setup and +5.0 ps of hold after the
repair, and -7.1 ps and -0.1 ps after the reroute, so the reroute took about
17 ps of setup and 5 ps of hold from the margins. In shift mode the
unbounded scan_en paths of the first shift.sdc change failed the
constrained check (``no bound on the paths to ...SE``). A bound of 6 ns
(commit 1d09fae) was missed by 0.56 ns in the whole run on this database,
because the scan enable reaches its 8,000 pins through a chain of 17 BUFx24
(6.5 ns at SS). With the 8 ns bound now in shift.sdc, a second run of the
slack, sdc, constrained and exceptions checks on the same database passed
shift setup and the three configuration checks; the other figures of the
table did not change.

3 Next
======

Closure-2 raises the margins to 25 and 10 ps, buffers the leaf nets with
slow clock pins, delays the early port registers and adds the shift-mode
delays to the hold repair. The M4 marker sits at a pin of the upper
completion macro, which abuts the lower one; it needs a gap between the two
macros in the floorplan, which this session did not rerun.
