r27 and r28: the layout of the repairs
=====================================

r27 lays out the RTL with its three mended defects (``e29ad4e``): the
sequencer's strobe alignment at phase 63 of the readout period, the strobes
in a period that an aligning strobe began, and register access after an AXI
reset. Its build is ``make handoff`` in an empty build folder of a clean
clone at ``966e37b``. The clone was then brought to ``8587aa9``, which adds
the bench cases, the mutant proof's new invariant and the reset clear-arc
check and changes no input of the flow (``make -n handoff`` ran no stage),
and ``make signoff SIGNOFF_FLAGS=--record`` ran there. r28 is the same
build brought to ``04b8549``, where ``make signoff`` restarted from the new
``route_fix`` stage. The flow took 54 minutes to the views, on 8 threads.

r27
---

The repair rounds on extracted parasitics ended at -0.303 ns, and the
``signoff run`` listed it as open::

    OPEN  slack   setup/func/slow_1p08V_125C: -0.30264 ns, u_registers.irq_status[0]$_DFF_PN0_/Q
                  to u_records.u_root_gate.u_gate/GATE; 3 of 11540 endpoints miss, by 0.4203 ns in all
    FAIL  clocks  pending/port_skew/*/core_clk: nothing fails under the pending row

Port skew passed at 0.366 ns, so the clocks check failed only on r26's
stale row. The other 26 checks passed, DRC and LVS among them. The project
checks found five misses::

    core_clk  slow       5282    2.617    2.904    3.466    0.850
    MISS: core_clk skew 0.850 ns at the slow corner, over its target of 0.80 ns
    test enables driven by a buffer outside the built tree: 3
    AXI reset into core_clk      setup       327    -1.835
    core reset into SRAM inputs  setup       524    -1.203
    coarse / fine    15.2%  (at most 15%)  MISS

The three late enables each had a weak driver on a long wire. On the root
gate's path an ``sg13g2_a221oi_1`` drove 0.070 pF at a slew of 1.42 ns
(1.19 ns of delay), and the other two ran through an ``sg13g2_nand3b_1``
and an ``sg13g2_nor2_2`` at 1.07 and 1.43 ns of slew. The first two have
no larger size, and the resizer's rebuffering failed on all three
(RSZ-0075, ``makeBufferedNet failed``). The last round's slew repair also
strung ``sg13g2_buf_1`` fanout buffers into the scan-enable tree, which
only the flow's own mode times.

The AXI gates' three test enables come from ``axi_gate_open``, a
``sg13g2_nand2_1`` that placement put 470 um from the gates, so the wire
repair at placement buffered the net (``wire13475``).

Fix: a routed timing fix stage
------------------------------

``flow/route_fix.tcl`` runs after the two repair rounds. It extracts the
routed database, puts an ``sg13g2_buf_8`` beside each driver with more than
0.45 ns of slew on a path within 0.05 ns of missing (paths from the scan
ports left out), repairs setup and hold, and routes only the touched nets.
On a copy of r27's ``route.odb`` (trial t16) it buffered 7 drivers, routed
306 nets again and took the flow's final setup from -0.303 to -0.034 ns::

    _39042_/Y                                slew 1.419  timing_buffer_0
    _28829_/Y                                slew 1.429  timing_buffer_4
    _38364_/Y                                slew 1.068  timing_buffer_6

The one path left starts at ``mcu_rec_ready``, whose budget counts from
the registers' mean clock arrival, and ends at the records output gate,
which the tree clocks near its root. Its logic is already strong, so the
stage finds nothing to buffer there.

Trial t15 tried to meet the reset clear arcs by turning them on for the
tree stage's repair, on a build of the RTL before the mends. The resizer
then saw every reset path, those into the outputs and the domain's own
flops included: 4,457 endpoints at -2.69 ns. It was stopped, since the
flow has no way to limit the repair to the crossing paths.

r28
---

r28 is r27's build with ``make signoff`` restarted from ``route_fix``.
The stage buffered the same 7 drivers as t16 and routed 306 nets again,
and the flow's final report read -0.034 ns on the ``mcu_rec_ready`` path.
Sign-off's own timing of that layout reads +0.239 ns at the slow corner,
and every check of its ``signoff run`` passed but ``slack``, which failed
only on r27's pending row (``nothing fails under the pending row: remove
the row``). With the row gone, the sign-off run was repeated at
``a22844d`` with ``--record``::

    SIGNOFF PASS emr_demod: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

``signoff run --release`` on the same build also ended SIGNOFF PASS (29
passed, the record among them).

The project checks found four misses, all in ``signoff/pending``::

    core_clk  slow       5282    2.617    2.904    3.464    0.847
    test enables driven by a buffer outside the built tree: 3
    AXI reset into core_clk      setup       327    -1.864
    core reset into SRAM inputs  setup       524    -1.209
    coarse / fine    15.1%  (at most 15%)  MISS

Hold cells on SRAM inputs, gated flops, TopMetal2, utilization, the top
check, scan shift, the four-state reset check, the power split, the
covering proof, the test-enable check, the mutant proofs and the covering
assertions from random starts passed. One reset net holds seven flops and
an antenna diode that the stage's routing added, so it has no free load,
and 17 of 1,338 clock leaves hold eight loads.

The reset clear arcs miss by about the reset tree's delay. On the AXI
side the path runs from ``u_reset_axi.stage[1]`` through 1.45 ns of reset
tree and the clear of ``u_axi.axi_address[3]`` into the register block's
read multiplexer and write decode, past two hold cells, against one
``core_clk`` period. On the core side it runs from the clear of
``u_store.back_read`` into SB_S's address. The fast corner is met in
every group.

==========================================  ==========  ==========  ==========
figure                                      r26 (1.2)   r27         r28
==========================================  ==========  ==========  ==========
setup, slow corner, sign-off (ns)           -0.027      -0.303      +0.239
hold, fast corner, sign-off (ns)            --          +0.086      +0.080
port skew, ``core_clk``, sign-off (ns)      0.731       0.366       0.368
``core_clk`` skew, clock report (ns)        1.257       0.850       0.847
reset arcs, worst setup, slow (ns)          --          -1.835      -1.864
coarse / fine, final                        --          15.2%       15.1%
placed cells                                41,840      42,528      42,572
==========================================  ==========  ==========  ==========

Not checked
-----------

Neither layout has a trial ECO: the trials of ``eco/`` were built for
release 1.2's first layout (r26) and run at ``7d97ccd``.
