r11 to r13: synchronizer, test-enable tree and clock trees across macro rows
============================================================================

r11 is ``make signoff`` in an empty build folder of a clean clone at commit
``11e4e22``. It carries three changes from r10's closure record.

* The reset synchronizers have two stages again and the gates' copy is
  gone (finding S8). Each clock gate's test enable is ``scan_en`` or the
  complement of the domain reset, launched by ``stage[1]``.
* The test-enable net gets its tree at placement from ``buf_8`` groups at
  most 200 um and then 600 um wide, and its nets are dont_touch after the
  placement repair, so that the extracted rounds cannot string ``buf_1``
  cells into it as they did in r5 and r10.
* A clock gate whose registers lie on both sides of a macro row gets a
  ``buf_8`` for each side before the tree is built.

Causes
------

Crossings. r10's copy ``held <= ~stage[0]`` made the first stage feed two
flops. The copy was loaded on the same edge as ``stage[1]`` and always
equalled its complement, so with it gone the RTL behaves cycle for cycle as
before. A test enable of ``scan_en`` alone was tried first, since every
register has an asynchronous reset. Ten of the twelve bench runs then
failed: in the bench's two-state simulation a reset that is low from
power-up gives the reset pins no falling edge, and the gated registers only
reach their reset values through clock edges in reset.

Clock branches. On r10's routed database the late registers were in groups
split by a macro row. Channel 9's summary registers of the records unit lay
above and below ``u_sb_b`` (y 317 to 436 um), and the tree builder mixed
both sides in its leaf clusters::

    4    0.480    0.279    0.249    9.816 ^ clkbuf_2_2_0_u_records.g_channel[9].summary_clk/X (sg13g2_buf_8)
    3    0.524    0.174    0.287   10.104 ^ clkbuf_4_11__f_u_records.g_channel[9].summary_clk/X (sg13g2_buf_8)
    1    0.004    0.094    1.045   11.149 ^ clock_split_clknet_4_11__leaf_..._0_1/X (sg13g2_buf_4)

A leaf buffer at (1884, 480) drove loads at y 280 and y 488 round the
macro: 0.52 pF and 1 ns of wire. The same wires made r10's hold misses
(0.6 ns of wire in the capture clock at the fast corner). The readout's
context registers (above ``u_sb_s``) and lane 1's twiddle registers were
split the same way. On r10's scan database taken through the clock tree
stage and a global route, one buffer for each side brought the spread of
the ``core_clk`` registers from 0.34 to 5.30 ns down to 2.74 to 4.09 ns, and
the worst records register from 5.2 to 4.1 ns.

r11's sign-off
--------------

r11's full ``signoff run`` ended SIGNOFF FAIL, but only the slack check
fails on the design. Crossings, clocks and electrical pass, and fail only on
the pending rows that r10 had left for them. The flow's own final report
reads the same setup and hold figures as sign-off (-0.636 and +0.073 ns)::

    fail setup/func/slow_1p08V_125C: -0.63617 ns (at least 0),
      u_sequencer.guard[2]$_DFF_PN0_/Q to u_registers.u_root_gate.u_gate/GATE;
      4 of 11536 endpoints miss, by 1.059 ns in all

The enable of the register block's root gate ends in a ``nand4_1`` that
drives the gate from far away, with 2.15 ns of slew and 1.9 ns of delay.
That is under Liberty's 2.5 ns slew limit, so neither the repair of slew
and load nor the flow's strong-buffer step took it, and timing repair
could not rebuffer it (RSZ-0075). One more extracted round on r11's
``route_eco`` database, with the signal slew held to 1.5 ns, put a ``buf_8``
beside the ``nand4_1``. The gate then met by +0.108 ns, the worst setup was
-0.122 ns and hold +0.087 ns (fast), on the flow's own extraction (trial
e11, not signed off). r12 holds signal slew to 1.5 ns in the global-route
repair and in both extracted rounds.

Two trials at the clock tree stage were dropped:

* Delay cells at the clock input of a gate whose enable misses setup (on
  r11's scan database). The register block's root gate needed three, its
  subtree then set the 95th percentile, and the target of every branch
  rose from 3.28 to 4.21 ns, with 941 cells below the gates in place of 687
  and 1,032 hold buffers in place of 582.
* A test enable of ``scan_en`` alone (above).

Figures
-------

==========================================  ============  ============
sign-off (own checks marked)                r10           r11
==========================================  ============  ============
setup, slow corner                          -1.779 ns     -0.636 ns
setup endpoints missed                      27            4
hold (fast)                                 -0.245 ns     +0.073 ns
port skew core_clk / axi_clk (slow)         1.447 / 0.401 0.228 / 0.080
slew, load and fanout misses                9 / 1 / 1     0 / 0 / 0
crossings                                   2 fail        pass
clock skew core_clk / axi_clk (own)         1.838 / 0.747 1.406 / 0.157
coarse / fine standard cells (own)          18.3%         18.5%
hover / fine (own)                          29.9%         30.1%
fine-scan power                             54.6 mW       55.6 mW
placed cells                                40,940        40,666
IR drop                                     0.073%        0.122%
==========================================  ============  ============

DRC, LVS, equivalence, the RTL comparison, gate-level simulation, routing,
antennas, the bench, coverage (99.3% of lines) and mutants (29 of 30, 16 of
20) pass on r11. The own checks pass except the clock report (``core_clk``
skew 1.406 ns against 0.80) and the power ratios. The test-enable tree
check passes (128 gates, none below a stray buffer), and its self-test
rejects a ``buf_1`` planted below the tree on r11's database.

What is left after r11
----------------------

* ``core_clk`` skew. The registers' arrivals spread from 2.56 to 3.96 ns,
  but 98% of them lie within 2.80 to 3.48 ns. The late end is the register
  block's SB data registers (3.38 to 3.96 ns), whose two sides across
  ``u_sb_s`` still route round the macro, and the early end a few of lane
  0's product registers.
* Coarse search at 18.5% of fine scan. The full-rate clock takes 1.35 of
  its 3.90 mW and the gated buffers below the gates 0.91 mW. No change in
  r11 aimed at power, so this is not a second attempt.
* ``make signoff`` stopped at the first own check that failed (the clock
  report), so r11's remaining own checks were run by hand with ``make -k``.
  The target now runs every check and fails at the end (after r12 was
  started, so r12's own checks were run the same way).

r12
---

r12 is ``make signoff`` in an empty build folder of a clean clone at commit
``90217e0``: r11 with signal slew held to 1.5 ns in the repair on global
routes and in both extracted rounds, and with the pending rows for
crossings, clocks and electrical removed. The flow's final report reads
setup +0.097 ns and hold +0.062 ns (fast); sign-off reads +0.049 and
+0.062 ns, 0.048 ns apart at the slow corner (the bound is 2% of the
period, 0.139 ns). Every sign-off check of the design passes. The full run
ended SIGNOFF FAIL only on two items that do not judge the design: the
pending row for slack, which nothing failed under any more, and the figures
recorded from r10. With that row removed, ``signoff run --record`` on the
same database wrote ``runs/signoff.csv`` and ended SIGNOFF PASS::

    SIGNOFF PASS emr_demod: 28 passed; not applicable: lock, frozen, rebuilt,
    levels, faults, record

==========================================  ============  ============
sign-off (own checks marked)                r11           r12
==========================================  ============  ============
setup, slow corner                          -0.636 ns     +0.049 ns
setup, typical / fast corner                +1.318/+2.027 +1.334/+2.038
hold (fast)                                 +0.073 ns     +0.062 ns
port skew core_clk / axi_clk (slow)         0.228 / 0.080 0.231 / 0.080
slew, load and fanout misses                0 / 0 / 0     0 / 0 / 0
clock skew core_clk / axi_clk (own)         1.406 / 0.157 1.362 / 0.157
coarse / fine standard cells (own)          18.5%         18.6%
hover / fine (own)                          30.1%         30.1%
fine-scan power (sign-off)                  55.6 mW       55.6 mW
placed cells                                40,666        40,714
IR drop, worst rail                         0.122%        0.122%
==========================================  ============  ============

r12's own checks pass except two: the clock report (``core_clk`` skew
1.362 ns against its 0.80 ns target, registers from 2.536 to 3.898 ns at
the slow corner) and the power ratios (coarse search 18.6% of fine scan).
Hold cells on SRAM inputs (151 of a budget of 524), gated flops (99.5%),
TopMetal2, utilization (63.5%), the test-enable tree, the top check (433 of
433 pins), scan shift, the four-state check, the views' abstract check and
the model comparison pass.

Where coarse search's full-rate power goes, from the power split's figures
for each cell on r12 (coarse workload):

=====================================================  =====  ======
cells                                                  count  uW
=====================================================  =====  ======
trunk ``buf_8`` above the root gates                   22     588
delay cells (``dlygate4sd3_1``) for free-running regs  46     287
``buf_1`` steps for free-running registers             39     102
SRAM tap buffers on full-rate nets                     26     115
free-running registers, whole cells                    26     131
=====================================================  =====  ======

The delay cells that bring the 13 free-running ``core_clk`` registers (the
sequencer's phase counter, the strobe register, the synchronizers, the SRAM
read flags) and the ``axi_clk`` ones up to the target arrival take 0.39 mW,
a tenth of the coarse figure. The same cells below the gates take 0.07 mW
for six times as many, since they stop with their gates. Clocking the
free-running registers at their own arrival would save most of the 0.39 mW
(about 16.7% of fine scan), but moves their paths' hold into the data
paths, and the phase counter's fanout toggles every cycle. That is the
candidate for the second attempt; it was not tried.

r13
---

r13 is ``make signoff`` once more, in an empty build folder of a clean
clone at ``54e8db2`` (r12's flow, the pending list without the slack row,
and the make target that runs every check). Every figure of its sign-off
run equals r12's, the record against r12's ``runs/signoff.csv`` included,
and the run ended::

    SIGNOFF PASS emr_demod: 29 passed; not applicable: lock, frozen, rebuilt,
    levels, faults

The target then ran every own check and failed at the end on the two
misses above (``make signoff: failed: backend-checks project-checks``).

Not checked: ``signoff run --release``, since the two own checks above
miss. No ECO was made on r12's database.
