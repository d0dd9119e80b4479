d1: the spare clusters and seven-load trees
===========================================

d1 is the first flow run of release 1.2 (RTL and flow of ``1dd6258``:
the version field from tie cells, the spares stage, and every fanout tree
built to seven loads so that a spare flop can join any clock leaf or reset
net). It ran ``make finish`` in the working build folder. Its repair rounds
on extracted parasitics stopped once on a missing setting
(``::fanout_limit`` in ``route_eco.tcl``, fixed in ``9f2dfe2``) and were
run by hand from the first routes.

Results
-------

The spares stage placed 67 clusters (1,480 cells) with no logic cell
moved, and every later stage found all of them in place. The tree stage's
power split gave coarse search 14.8% of fine scan and hover 26.9%, with the
spares as a class of their own at 0.28 uW of leakage. Setup and hold closed
in the flow's final report, and no clock leaf or reset net held more than
seven loads::

    corner  setup_wns  setup_tns   hold_wns   hold_tns
    slow        0.021      0.000      0.201      0.000
    fast        2.040      0.000      0.043      0.000
    clock leaf nets  1303, most loads 7, nets without a free load 0
    reset leaf nets   771, most loads 7, nets without a free load 0

The clock report failed on skew::

    core_clk  slow       5280    2.452    2.870    3.700    1.248
    MISS: core_clk skew 1.248 ns at the slow corner, over its target of 0.80 ns

Cause
-----

The late registers were all below the register block's SB gate
(``sb_wdata`` and its neighbours, 3.45 to 3.70 ns). At seven loads a leaf,
the tree builder put two more levels below the gate's side buffers than
release 1.1 had, and the skew trim after routing, which moves a late
leaf's registers up to the net above, could not do so without passing
seven loads. In release 1.1 the side buffer of the same branch drove seven
registers itself, which arrived at 2.93 ns.

Fix
---

Clock leaves are again built and trimmed at the kit's limit of 8 (commit
``e7b89e7``), and only the reset trees keep seven. Release 1.1 already left
1,288 of its 1,310 clock leaves with a free load, so a spare flop still
finds a leaf in its skew band near each cluster, which the finish stage now
reports. The plan's free load on every clock leaf is given up for the skew
target.

==========================================  ==========  ==========
figure                                      r22 (1.1)   d1
==========================================  ==========  ==========
setup, slow corner, flow's final (ns)       +0.039      +0.021
hold, fast corner, flow's final (ns)        +0.087      +0.043
``core_clk`` skew, clock report (ns)        0.765       1.248
coarse / fine (r22 final, d1 tree stage)  14.9%       14.8%
clock leaves / reset nets at 8 loads        22 / 661    0 / 0
placed cells                                40,871      42,118
==========================================  ==========  ==========

Not checked
-----------

d1 had no ``signoff run`` and no project check but the clock report. Its
power ratios were measured at the tree stage only.
