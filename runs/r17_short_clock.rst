r17: a short full-rate clock (release 1.1)
==========================================

Release 1.1 rests on runs of ``make signoff`` in an empty build folder of
a clean clone: r17 at ``187cd91``, r18 at ``f4c4b86``, r19 at ``dcfcb42``,
r20 at ``e1328d0`` and r21 at ``8f38aa6``, the release run. Before them, trials t1 to t11 took the
structure of ``runs/entry_gate_estimate.rst`` to the tree stage and
measured it there, on placement estimates, with ``make power-cts``. The
trials ran in build folders of their own: t1 to t6 and t8 to t11 on the RTL
of ``ed036f0``, t4 on that RTL with the SB and bank gate enables of
``a9f9910``.

Cause
-----

Release 1.0 took 17.5% of fine-scan standard-cell power in coarse search
against 15%. In r14's coarse run the full-rate clock took 1.07 of 3.58 mW,
0.63 mW of it in the ``core_clk`` trunk to 19 root gates spread over the
die. The estimate put the gates at the clock entry, moved ``core_clk`` and
``core_rst_n`` to the middle of the south edge, and came to 14.7% on paper,
with 0.06 mW of margin.

Trials at the tree stage
------------------------

=====  ==============================================  ============  ===========  ==========
trial  change                                          coarse/fine   full-rate    worst setup
                                                       (cells)       clock (mW)   (slow, ns)
=====  ==============================================  ============  ===========  ==========
r16    release 1.0, for comparison                     17.5% (final) 1.066        -0.604
t1     gates moved to the entry at the tree stage      not measured  --           -4.521
t3     gates set at the entry at placement             15.8%         0.656        -0.600
t4     t3, SB and bank gates on register terms         not measured  --           -0.573
t5     free-running registers behind one buffer        15.5%         0.573        -0.542
t6     entry fan-out on ``buf_2``, repeater branch     15.1%         0.476        -0.839
t8     sequencer-side gates at the phase counter       15.2%         0.517        -0.098
t9     gates and registers grouped apart               15.1%         0.495        -0.229
t10    register groups by count                        15.0% (MISS)  0.481        -0.768
t11    branch buffer at the entry, near and far        14.98%        0.477        -0.073
=====  ==============================================  ============  ===========  ==========

Fine scan stayed between 19.76 and 19.93 mW of standard cells in every
trial (r16: 20.45 mW final).

* t1: the enables ran from the units to the entry on wires that
  placement's repair had seen short. The worst, the register block's::

      1    0.296    5.238    3.964   10.417 v _39523_/Y (sg13g2_nand4_1)
                                      -4.521   slack (VIOLATED)

  The gates are now set at the entry at placement, before the test-enable
  tree is built and the enable wires are repaired (t3).
* t3: the tree builder spanned the 20 gates within 40 um of the entry and
  the nine free-running registers across the die with one H-tree of 13
  ``buf_8``, 0.28 mW at full rate. The SB macro gates took the arbitrated
  memory enables, nine to ten levels (review finding Q1); t4 gave them
  register terms and reached +0.64 and +0.75 ns there.
* t4 was routed. After the first repair round on extracted parasitics the
  register block's gate still missed by 0.48 ns, and the second round
  stopped on ``remove_buffers``::

      [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

  ``balance_trees`` now removes its cells in the database, as the skew trim
  does.
* t5 and t6: the full-rate nets are rebuilt by hand after the tree is
  built, the entry's gates on ``buf_2`` and the free-running branch as a row
  of ``buf_4`` repeaters. Full rate fell to 0.476 mW, but the gates' clock
  came 0.3 ns earlier and the sequencer-sourced enables missed by up to
  0.84 ns.
* t8: the gates of the sequencer, register block, ingress, twiddle table
  and lane 1 stand beside the phase counter, at the far end of the
  free-running branch, which runs there in any case. Their enables met
  within 0.10 ns, but the registers beside them, grouped with gates, took
  a delay chain for each group (eleven delay cells).
* t9 to t11: registers and gates are grouped apart, registers by count, and
  those near the branch's driver apart from the far ones. In t10 the
  branch's buffer stood at the phase counter's row, so that the pin net
  itself ran 0.5 mm to it, outside the block's cell power; t11 puts it at
  the entry.

t11 met 15% at the tree stage by 0.02%. The last change before r17 moved
the AXI front end's eleven free-running handshake registers below a gate
(about 0.03 mW at full rate, commit ``187cd91``; review findings Q5 to
Q7). At the tree stage r17 then measured 14.8% (full-rate clock
0.432 mW, fine scan 19.76 mW of cells, coarse search 2.92 mW).

The release runs
----------------

* r17 stopped at the global-route stage. ``balance_trees`` removed three
  ``axi_clk`` balance cells in the database, and ``repair_design`` then
  failed::

      [ERROR EST-0104] inconsistent parasitics state

  Before detailed routing the cells now go by ``remove_buffers``, which
  keeps the estimate consistent (``f4c4b86``).
* r18 ran to the end of ``signoff run``, which failed on four checks:
  ``slack`` (one endpoint, the SB_S macro gate's enable at the entry),
  ``clocks`` (clock-pin slew), ``rtl`` and ``record``::

      fail setup/func/slow_1p08V_125C: -0.14538 ns (at least 0), u_store.front_read$_DFF_PN0_/Q to u_sb_s.u_macro_gate.u_gate/GATE; 1 of 11528 endpoints miss, by 0.1454 ns in all
      fail slew/func/typ_1p20V_25C: 276.48 ps (at most 150), u_registers.sb_half$_DFF_PN0_/CLK; 8 of 5369 pins over
      rtl/emr_ingress.sv:255:25: error: hierarchical reference across preserved module boundary

  The SB macro gates now hang on the free-running branch 300 um above the
  entry, in the middle channel that their macros' pins face (``18da359``).
  The eight slow clock pins sat north of SB_S behind a ``buf_8`` that the
  tree builder had left south of it; such leaf buffers now move to their
  sinks' side of the row (``dcfcb42``). The two flops that only the
  ingress's covering checks use read the delay-line control registers
  instead of the macro wrapper's ports (``e1cafaa``). ``record`` compares
  with 1.0's figures and fails until ``runs/signoff.csv`` is written again.
  Every other check passed, DRC and LVS included. r18's own checks were
  not run: a restored source file in its clone made ``make`` rebuild the
  flow, and the run was stopped. The power ratios, run by hand on its final
  netlist, gave 14.8%.
* r19 passed every check of ``signoff run`` but ``clocks`` and ``record``,
  and every own check, the power ratios included (coarse/fine 14.9%,
  hover/fine 26.9%, full-rate clock 0.442 mW of coarse search's 2.940)::

      fail slew/func/typ_1p20V_25C: 225.57 ps (at most 150), u_lane0.partial_low_re[2]$_DFF_PN0_/CLK; 6 of 5369 pins over
      core_clk  slow       5276    2.532    2.829    3.331    0.799

  The six pins hung on one net 1.6 mm wide: lane 0's product registers
  beside both ends of the south macro row. The tree stage split such nets
  by location after the branches were balanced, which left them 0.2 ns
  late, and the skew trim after routing removed the split buffers to bring
  them back, joining the net again. The split now comes before the balance,
  and the trim joins two nets only where their sinks lie within 150 um; else
  the leaf's driver takes its clock one net higher (``e1328d0``). The
  ``core_clk`` skew of 0.799 ns leaves 1 ps to the target, so r20 may move
  it either way.
* r20 stopped at the global-route stage with EST-0104 again: its
  ``balance_trees`` call removed two ``axi_clk`` balance cells, overshot, and
  added three. r18 and r19, whose calls only removed, had passed. A call now
  keeps to one direction (``8f38aa6``). At the tree stage r20 measured
  14.8% (``make power-cts``).
* r21 (``8f38aa6``) passed the clock-pin slew and setup (+0.141 ns in the
  flow's final report), but the skew trim could no longer bring the late
  registers back without joining wide nets, and the ``core_clk`` skew rose
  far over its target; three signal pins also exceeded Liberty's 300 fF::

      core_clk  slow       5276    2.531    2.893    3.549    1.018
      fail capacitance/func/slow_1p08V_125C: 3 pins over; worst place11945/X 322.4 fF (at most 300), place11209/X 306.1 fF (at most 300)

  The change of ``e1328d0`` was taken back (``db71f4f``), so the flow is
  again r19's, with ``balance_trees`` kept to one direction a call, which
  r19's four calls already were.

Outcome
-------

r19 stays the best run of 1.1: every project check passes, coarse search
at 14.9% of fine scan, and ``signoff run`` fails only on the clock-pin
slew, which stands in ``signoff/pending``, and on the record of 1.0's
figures. ``signoff run --record`` on r19's database wrote
``runs/signoff.csv``. Release 1.1 is not released; no run of 1.1 has yet
ended SIGNOFF PASS.

==========================================  ============  ============  ============
figure                                      r16 (1.0)     r19           r21
==========================================  ============  ============  ============
coarse / fine standard cells (own)          17.5%         14.9%         14.8%
hover / fine (own)                          29.2%         26.9%         26.9%
full-rate clock in coarse search            1.066 mW      0.442 mW      --
fine scan, standard cells                   20.45 mW      19.79 mW      --
setup, slow corner (sign-off)               +0.054 ns     +0.026 ns     +0.141 (flow)
hold, fast corner (sign-off)                +0.069 ns     +0.085 ns     +0.061 (flow)
clock-pin slew, typical (sign-off)          72 ps         226 ps        met
core_clk / axi_clk skew (own)               0.691/0.160   0.799/0.393   1.018/0.416
port skew core_clk / axi_clk (sign-off)     0.265/0.082   0.296/0.306   --
hold cells on SRAM inputs (own)             218           206           --
placed cells                                40,540        40,855        --
power, fine-scan workload (sign-off)        55.0 mW       54.1 mW       --
IR drop, worst rail                         0.122%        0.087%        --
==========================================  ============  ============  ============

r21's own checks: the clock report failed (``core_clk`` skew 1.018 ns, and
the SB_S macro's clock lead 0.287 ns against 0.3 to 0.8 ns), every other
passed, coarse/fine 14.8% and hover/fine 26.9% included.

What was not checked: ``signoff run --release`` on any 1.1 build, and the
self-tests of scan shift, the four-state check and the power scripts on a
1.1 build.

What was not checked
--------------------

* The trials' power is on placement estimates with the slow corner's
  capacitance scale, and the bench's SAIFs come from each trial's own tree
  stage netlist. Only r17's figures are on routed, extracted parasitics.
* t4 is the only trial that was routed.
