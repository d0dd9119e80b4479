r25 and r26: the release runs of 1.2
====================================

r26 is ``make signoff`` in an empty build folder of a clean clone at
``2aa851c``, the RTL and flow of release 1.2: the version field from tie
cells, the spares stage, reset trees at seven loads and clock leaves at
eight (after d1, ``runs/d1_spares.rst``), and the covering assertions
qualified by each unit's first reset. r25 ran the commit before,
``e7b89e7``, and was stopped in its first routes when the first trial
ECO's sign-off on d1 showed the spare flops' clock pins open (fixed in
``2aa851c``). r25's tree stage gave coarse search 14.8% of fine scan and
hover 26.9%, with the spares at 0.28 uW of leakage; r26's tree stage is
r25's with the spare clocks tied.

Results
-------

r26 is not signed off. Its flow closed hold and missed setup by 0.027 ns on
one path, and the full ``signoff run`` failed two checks, both listed in
``signoff/pending``::

    FAIL  slack   setup/func/slow_1p08V_125C: -0.027099 ns, u_registers.irq_status[1]$_DFF_PN0_/Q
                  to u_records.u_root_gate.u_gate/GATE; 1 of 11536 endpoints miss
    FAIL  clocks  port_skew/func/slow_1p08V_125C/core_clk: 0.73144 ns (at most 0.5),
                  u_registers.sb_wdata[31]$_DFF_PN0_/CLK at 3.53, mean 2.799
                  port_skew/func/typ_1p20V_25C/core_clk: 0.50694 ns (at most 0.5)

The clock report on the same layout (run by the version trial on its ECO
database, whose every untouched net equals r26's) gave::

    core_clk  slow       5280    2.274    2.799    3.531    1.257
    MISS: core_clk skew 1.257 ns at the slow corner, over its target of 0.80 ns
    MISS: u_sb_s.u_macro leads by 0.258 ns at the slow corner, not 0.3 to 0.8

Every other check of the run that had ended passed: design, size,
structure (the spares need no entry), placement, bench, antenna, grid,
crossings, coverage, parasitics, electrical, corners, equivalence,
gate-level simulation, exceptions, constrained, sdc, macros, routing,
power, IR drop, mutants, the RTL comparison and LVS. The spares stage placed 67 clusters and every later stage found
them in place. No reset net holds more than seven loads; 19 of 1,301 clock
leaves hold eight::

    clock leaf nets  1301, most loads 8, nets without a free load 19
    reset leaf nets   771, most loads 7, nets without a free load 0

Cause
-----

The late registers are those below the register block's SB gate, as in d1,
and the early ones are lane 0's product and sum registers on side 0 of
their gates. Building the clock leaves at eight again (d1 had seven) did
not move them: before the skew trim, r26's ``core_clk`` registers spread
from 2.249 to 3.868 ns (r23: 2.524 to 3.603), and the trim brought the late
end to 3.593 ns by its own bookkeeping (r23: 3.290). Release 1.1 placed no
spares, and with the spares in free sites before the tree the SB gate's
own tree reads more load on its first two levels (0.419 and 0.405 ns
against 0.362 and 0.271 in r23 on the same path). The one setup miss is a
root-gate enable, the kind of path that the tree's lateness at the
register end feeds.

Next
----

Two attempts (d1, r26) have missed the skew and port-skew targets with the
spares in place. Fixes not yet tried: keeping spares out of the SB gate's
and lane 0's branch areas, placing the spares' grid points clear of the
tree's side buffers, and a balance step that raises lane 0's early side.

==========================================  ==========  ==========
figure                                      r22 (1.1)   r26 (1.2)
==========================================  ==========  ==========
setup, slow corner, sign-off (ns)           +0.039      -0.027
hold, fast corner, flow's final (ns)        +0.087      +0.054
port skew, ``core_clk``, sign-off (ns)      0.469       0.731
``core_clk`` skew, clock report (ns)        0.765       1.257
coarse / fine (r22 final, r25 tree stage)   14.9%       14.8%
clock leaves / reset nets at 8 loads        22 / 661    19 / 0
spare cells                                 0           1,480
==========================================  ==========  ==========

Not checked
-----------

The checks of ``signoff run`` after LVS (DRC and the record among them),
the project checks of
``make signoff`` and ``signoff run --release`` and ``--record`` had not
ended when these documents were written; ``runs/signoff.csv`` stays r22's.
