r17: a short full-rate clock (release 1.1)
==========================================

r17 is ``make signoff`` in an empty build folder of a clean clone at commit
``187cd91``, the release run of 1.1. Before it, trials t1 to t11 took the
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
(about 0.03 mW at full rate, commit ``187cd91``; review finding Q5).

What was not checked
--------------------

* The trials' power is on placement estimates with the slow corner's
  capacitance scale, and the bench's SAIFs come from each trial's own tree
  stage netlist. Only r17's figures are on routed, extracted parasitics.
* t4 is the only trial that was routed.
