Release 1.1 estimate: root gates at the clock entry
=====================================================

Before any layout work for release 1.1, we estimated coarse/fine and
hover/fine for a ``core_clk`` tree whose root gates stand at the clock
entry, item by item, from run r14's power split and the bench's fine, hover
and coarse runs. ``scripts/entry_gate_estimate.tcl`` wrote
``runs/entry_gate_estimate.txt`` from r14's ``final.odb``, its per-cell split
(``cell_classes.txt``, ``power_split.txt``) and the three SAIFs of its power
ratios check.

Cause
-----

In r14's coarse search the full-rate clock of both clocks takes 1.07 of
3.58 mW of standard-cell power. 0.52 mW of it is the ``core_clk`` trunk of 19
``buf_8`` cells from the south-east pin to the 19 root gates, which stand in
their units across the die, and most of the rest is the branch to the
free-running registers and the SB SRAM taps. 15% of fine scan is 3.07 mW.

Method
------

* Full-rate wire cost: the trunk's whole-cell power (buffers and their
  output nets) over the half perimeter of the nets it drives, 0.075 mW per
  mm at 144 MHz.
* Each root gate's duty is the share of ``core_clk`` edges that its output
  passes in each workload's SAIF. In coarse search lanes 0 and 1 and the
  twiddle table pass 12%, the sequencer's state and done gates 1.6% and 3.1%,
  and every other gate under 1.4%.
* Each unit's branch then runs from the entry below its gate: the Manhattan
  distance from the entry to the gate's r14 location, at the full-rate cost,
  times the gate's duty.
* What stays at full rate: the pin net and one entry buffer (r14's
  ``clkbuf_0_core_clk``), the root gates' clock pins (r14's split, 2 uW a
  gate, with the new gates counted), the free-running registers that stay
  free, a spanning tree from the entry to them at the full-rate cost with
  four delay cells to bring them to the common arrival, and the ``axi_clk``
  trunk and branches as r14 has them.
* The SB SRAM taps (eight cells on full-rate nets in r14) move below a new
  gate on each SB macro, open for its accesses and the edge after each read.
  ``read_pending``, ``context_deferred`` and ``readout_bank`` move below gates.
  Their duty is the SB enables' and ``read_pending``'s high time.
* The ``axi_clk`` balance chain at its port, fourteen ``buf_4`` steps of
  about 0.1 ns, becomes three delay cells of about 0.6 ns.

Estimate
--------

Coarse search, mW, from ``runs/entry_gate_estimate.txt``:

========================================================  ==============  =============
item                                                      south-east pin  middle of the
                                                                          south edge
========================================================  ==============  =============
pin net and entry buffer                                  0.027           0.027
root gates' clock pins                                    0.047           0.047
free-running registers (22 of 26), clock and data         0.106           0.106
``core_clk`` branch to them                               0.172 (1940 um) 0.105 (1043 um)
``axi_clk`` trunk and branches                            0.149           0.149
``axi_clk`` balance by delay cells                        -0.035          -0.035
branches from the entry to the units, at their duty       0.054           0.025
SB taps and moved registers, at their duty                0.000           0.000
full-rate clock and moved branches                        0.501           0.432
full-rate clock in r14                                    1.067           1.067
========================================================  ==============  =============

=========================  =========  ==============  ========================
figure                     r14        south-east pin  middle of the south edge
=========================  =========  ==============  ========================
fine scan, cells           20.448 mW  20.247 mW       19.970 mW
hover search, cells        5.974 mW   5.476 mW        5.355 mW
coarse search, cells       3.578 mW   3.031 mW        2.936 mW
coarse / fine              17.5%      15.0%           14.7%
margin against 15%         -0.511 mW  0.006 mW        0.060 mW
hover / fine               29.2%      27.0%           26.8%
=========================  =========  ==============  ========================

With the pins where 1.0 has them, the free-running branch must still cross
the die from the south-east corner to the sequencer's phase counter and the
ingress's ``strobe_q``, about 1.6 mm at full rate, and the estimate meets 15%
by 6 uW, which is no margin. With ``core_clk`` and ``core_rst_n`` in the
middle of the south edge, the entry stands in the lane 0 channel above the
gap between RE0 and IM0, 0.8 mm from the sequencer, the reset synchronizer
moves beside it, and the branches to lane 1 and the twiddle table shorten
by about 0.9 mm each. That structure was chosen. ``axi_clk`` and
``axi_rst_n`` stay at the south-east corner, since the ``axi_clk`` trunk
must reach the front end's free-running registers in the north-east corner
in any case.

Chosen structure
----------------

* ``core_clk`` and ``core_rst_n`` pins below the gap between RE0 and IM0.
* The 20 ``core_clk`` root gates at the entry, held through the tree stage:
  17 from 1.0, ``u_macro_gate`` on each SB macro (the SB data gates now hang
  below it) and ``u_bank_gate`` in the sequencer. The estimate counted 23
  gate clock pins, three more than there are. The ``axi_clk`` gates stay
  with the front end.
* Every register balanced to the common arrival, free-running ones by shared
  delay chains as in r14.
* ``axi_clk`` balanced against ``core_clk`` by delay cells at its port.

What the estimate leaves out
----------------------------

The trunk's cost per mm comes from ``buf_8`` trunk nets, and half perimeters
understate routed length, so the cost of new full-rate wire is an estimate
only. Enable wires from the units to the entry, hold cells and repair
buffers are taken as in r14, and fine scan's data power as unchanged. The
margin of 0.06 mW is about 2% of coarse search's power, so the power split
is measured again at the tree stage, on placement estimates, before routing.
