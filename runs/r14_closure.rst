r14 to r16: shared delay chains, skew trim after routing, trunk sizing, release run
===================================================================================

r14 is ``make signoff`` in an empty build folder of a clean clone at commit
``9b912d3``; r15 the same at ``6f55bc4``, which is r14's flow with the
trunk buffers sized to their load. Both start from the same RTL (commit
``1a9ee61``) and synthesis as r12. r14's flow is the one kept; r15's trunk
sizing was dropped (commit ``9a084ad``).

Causes
------

Coarse-search power. The power split of r12 (``runs/r11_closure.rst``,
per-cell table) put 0.39 mW of coarse search's 3.90 mW of standard-cell
power into delay chains at full rate. The tree stage gave every register
that hangs alone on a net which also reaches clock gates a chain of its
own: 90 registers with 344 chain cells, 18 of them at full rate with 83
cells. The sequencer's eight free-running registers (phase counter, strobe,
bank and context flags) hang on five trunk nets within 160 um of each
other and had a chain of six or seven cells each. The two SB SRAM clock
taps, also on full-rate nets, each had twelve ``buf_2`` steps to bring a
1.25 ns lead over their read data registers down to the 0.5 ns target.

Clock skew. r12's ``core_clk`` registers spread from 2.536 to 3.898 ns at
the slow corner (1.362 ns against the specification's 0.80 ns), while 98%
lay within 2.80 to 3.49 ns. The late end was the register block's SB data
registers. On r12's routed database their branch ran from the SB gate
through two ``buf_1`` balance steps that the tree stage had added on
placement estimates, and then through a side buffer that drives 0.27 pF of
routed wire round ``u_sb_s``::

    1    0.273    0.214    0.175    9.770 ^ clkbuf_1_1__f_u_registers.sb_clk/X (sg13g2_buf_8)
    1    0.024    0.053    0.331   10.101 ^ side_u_registers_u_sb_gate_u_gate_3/X (sg13g2_buf_8)

The early end was lane 0's product registers (2.54 ns), on a side branch
of the product gate with a short tree below it. Both ends were set on
placement estimates and moved once routed, where no step of the flow
looked at the branches again.

Changes
-------

r14 (power attempt 2 and the skew trim, commit ``9b912d3``):

* Registers that hang alone on a net which also reaches gates share one
  chain with their neighbours, at most eight within 80 um on the same net,
  behind a ``buf_2`` at their centre. Full-rate ones may share across the
  trunk's nets, within 160 um. On r12's scan database the tree stage then
  adds 474 cells below the gates in place of 687, and the sequencer's eight
  registers share one chain of three delay cells.
* An SRAM tap with a long lead takes a delay cell for each 0.7 ns of excess
  and ``buf_2`` steps for the rest, never a delay cell next to the pins.
* Each of the two repair rounds on extracted parasitics brings back leaf
  nets more than 0.35 ns from their clock's median arrival: a late leaf
  loses a balance cell above it, or its own driver, where no register below
  then falls under the band and the net above drives at most eight pins; an
  early leaf gets ``buf_2`` steps at its driver. In r14's first round::

      before: core_clk  5282 registers, 2.600 to 3.805 ns, median 3.138 ns
      late  clock_split_clknet_2_1__leaf_side_u_registers_u_sb_gate_u_gate_3_0_0 removed branch_delay_151 (0.101 ns, 47 registers below)
      late  clknet_5_25__leaf_side_u_readout_u_context_gate_u_gate_3 removed branch_delay_359 (0.115 ns, 244 registers below)
      early clknet_1_1__leaf_side_u_lane0_u_product_gate_u_gate_0    2 buf_2 steps (0.188 ns early, 4 registers)
      after (by bookkeeping): core_clk 2.832 to 3.481 ns
      balance cells removed 3, leaf drivers removed 13, buf_2 steps added 6

  The second round found nothing to move (2.806 to 3.482 ns). The cells
  are removed in the database, since ``remove_buffers`` stops with
  GRT-0703 on routed nets during an incremental global route; the joined
  nets lose their wires and are routed again.

r15 (power attempt 3, commit ``6f55bc4``): every full-rate ``buf_8`` whose
net carries at most 0.12 pF on placement estimates becomes a ``buf_4`` (19
of 24), and the SB SRAM taps, which drive one trim cell, become ``buf_2``.
The trunk's ``buf_8`` cells took 10.6 to 11.5 uW each of internal power in
r12's coarse search, a third of the trunk's 0.65 mW.

Figures
-------

All from the runs' own ``signoff run`` and own checks; power at the typical
corner on the final netlist with its extracted parasitics.

==========================================  ============  ============  ============
sign-off (own checks marked)                r12           r14           r15
==========================================  ============  ============  ============
setup, slow corner                          +0.049 ns     +0.054 ns     +0.160 ns
setup, flow's final report                  +0.097 ns     +0.075 ns     +0.160 ns
setup, typical / fast corner                +1.334/+2.038 +1.343/+2.048 +1.413/+2.087
hold (fast)                                 +0.062 ns     +0.069 ns     +0.060 ns
port skew (slow)                            0.231 ns      0.265 ns      0.346 ns
clock-pin slew, typical                     69 ps         72 ps         125 ps
clock skew core_clk / axi_clk (own)         1.362 / 0.157 0.691 / 0.160 0.840 / 0.260
coarse / fine standard cells (own)          18.6%         17.5%         17.0%
hover / fine (own)                          30.1%         29.2%         28.8%
fine-scan power (sign-off)                  55.6 mW       55.0 mW       55.0 mW
hold cells on SRAM inputs (own)             151           218           308
placed cells                                40,714        40,540        40,661
IR drop, worst rail                         0.122%        0.122%        0.097%
==========================================  ============  ============  ============

Every check of the ``signoff`` command passes on r14 and r15 but one:
``record``, which compares the run's figures with ``runs/signoff.csv``,
still r12's. Both runs' own checks pass except the power ratios; r15's
clock report also misses (``core_clk`` skew 0.840 ns against 0.80).

Full-rate clock power in coarse search (mW), from the power split:

==============================================  =======  =======  =======
category                                        r12      r14      r15
==============================================  =======  =======  =======
trunk buffers above the root gates              0.654    0.629    0.535
root gates, clock pins                          0.042    0.043    0.042
branch buffers to ungated flops and SRAM taps   0.527    0.264    0.242
ungated flops, clock pins                       0.112    0.112    0.112
ungated flops, data                             0.019    0.019    0.018
full-rate clock                                 1.354    1.066    0.949
coarse search, standard cells                   3.901    3.578    3.476
fine scan, standard cells                       21.025   20.448   20.457
==============================================  =======  =======  =======

What was decided
----------------

* r14's flow is kept. Its ``core_clk`` skew (0.691 ns) meets the
  specification's 0.80 ns target, and the clock report's row leaves
  ``signoff/pending``.
* r15's trunk sizing is dropped. The ``buf_4`` trunk raised the
  ``core_clk`` target arrival at the tree stage from 3.28 to 3.59 ns (on
  r12's scan database), the routed spread grew with
  it to 0.840 ns (over the target), clock-pin slew to 125 ps, and the
  lane 1 SRAM inputs took 90 more hold cells, for 0.10 mW of coarse search
  (0.5 points of the ratio).
* The power ratio stays in ``signoff/pending`` after the three attempts
  (r10, r14, r15) at r14's 17.5%. In r14's coarse search the full-rate
  clock still takes 1.07 of 3.58 mW. For coarse search to reach 15% of fine
  scan, the saving must come from power that runs in both workloads alike,
  so it must be at least 0.60 mW, leaving the full-rate clock at about
  0.47 mW: less than the trunk alone (0.63 mW), which runs from the clock
  entry in the south-east corner to the 19 root gates in their units across
  the die. The gated branches and the data logic run in coarse search at
  12.5% and 13.4% of their fine-scan power, under the 15% bound, so cutting
  them in proportion raises the ratio.

Not checked: no run of r14's or r15's flow with another seed or thread
count; the trunk's wire length was not compared with a minimal tree.

r16, the release run
--------------------

r16 is ``make signoff`` in an empty build folder of a clean clone at
``ea4eac7``: r14's flow and RTL, with ``runs/signoff.csv`` written by
``signoff run --record`` on r14's database (SIGNOFF PASS, 28 checks). Its
final netlist, layout picture, clock report, model comparisons and power
split equal r14's, and so does every figure in the table above. Its runs:

* ``signoff run``: ``SIGNOFF PASS emr_demod: 29 passed; not applicable:
  lock, frozen, rebuilt, levels, faults`` (the record against r14's figures
  included).
* ``signoff run --release`` on the same build folder, with an output
  folder of its own: ``SIGNOFF PASS emr_demod: 29 passed``, with the same
  checks not applicable. The clone has no locked limits beside it;
  ``signoff lock`` in the project checkout ended LOCK PASS.
* Own checks: all pass except the power ratios (coarse/fine 17.5%), so
  ``make signoff`` ended ``make signoff: failed: project-checks``.
* Self-tests of the own checks on r16's build folder: each rejects its
  planted fault.

Its worst setup and hold paths are in ``r16_worst_paths.rst``.

