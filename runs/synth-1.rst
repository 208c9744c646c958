========================================
synth-1: first synthesis of dwm_top
========================================

1 Run
=====

The RTL of commit 210663a (design.json as committed) was synthesized flat by
``make synth`` at the SS corner with LVT and RVT cells, no adder map and the ORFS
ABC pass (``SYNTH_ARGS = -noabc``). A second run with ``ABC_AREA = 1``
(synth-2) and a hierarchical run (``make synth-hier``) used the same sources.

2 Size
======

The flat netlist holds 64,313 cells, 8,310 of them flops (DFFHQNx1), and
124 clock gates. Its area is 22,699 um2, of which 14,233 um2 are the 18
macros and 8,466 um2 standard cells. The plan estimated 40,000 cells.

The hierarchical run gives the cells of each unit in the following table
(submodules included, clock gates and wrappers left out).

==================  =========  ===========
unit                estimate   synthesized
==================  =========  ===========
ingest lane 0       11,200     8,308
ingest lane 1       11,200     8,316
fp_cache            5,000      23,057
decide              3,500      9,468
link_tx             6,000      10,713
rc, cpl, link_rx    2,500      6,503
apb_regs, cfg_sync  1,500      1,250
total               40,000     67,792
==================  =========  ===========

The cache result queue (7,987 cells), the order queue (4,242) and the insert
engines (3,905) make fp_cache four times its estimate. The hash units are
smaller than planned (7,040 cells each).

3 ABC script
============

Timing of the bare netlists at SS, with ideal clocks and no wires, is given in
the following table.

=====================  =======  ========  =========
run                    cells    WNS (ps)  TNS (ns)
=====================  =======  ========  =========
flat, ABC_AREA = 0     64,313   -3,247    -153.7
flat, ABC_AREA = 1     70,564   -5,457    -219.7
hierarchical           67,792   -3,310    -126.0
=====================  =======  ========  =========

The speed script is both smaller and faster here, because the worst paths are
long XOR chains (link_tx header CRC) that the area script maps no better.
``ABC_AREA`` stays 0. Hierarchical synthesis lowers TNS by 18% for 5% more
cells and leaves WNS where it is, so the flow stays flat until the RTL has
removed the long paths.

4 Outline
=========

At 52% of the synthesized area (cells and macros) and 2:1, the core is
297.22 x 148.77 um (floorplan.tcl computes it from the netlist). The plan
assumed 284 x 142 um.

5 Window depth
==============

The RTL of this run had ``WINDOW_DEPTH`` = 8. The same RTL with a depth of
four was synthesized with the same settings and gave 56,765 cells and
21,706 um2, against 64,313 cells and 22,699 um2. Both are above the estimate
of 48,000 placed cells, so the depth was set to four in commit 51603da, the
value nearest the estimate. The bench passed every run at a depth of four,
and the workload accepted 100% of the ingest beats.

6 Not checked
=============

The synthesized netlist was not simulated and not checked by ``signoff
--only size``.
