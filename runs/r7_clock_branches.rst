r7 and r8: clock branches balanced below their gates
====================================================

Run r5's clock tree had three faults that sign-off and the power split
traced to the tree builder's latency balancing. It balanced the gated
branches with chains of ``sg13g2_buf_8`` in front of the gates, at full
rate: 235 delay buffers, 91 of which took 1.32 mW of coarse search's
4.70 mW (``r5_power_split.rst``). The free-running registers sat behind a
chain of 19 of them, which put ``u_reset_axi.stage[0]`` 0.67 ns after the
mean of the ``axi_clk`` port registers. And every register, the reset
synchronizers included, was clocked 2.2 to 3.5 ns after the port, while the
clock gates saw their clocks after 0.8 to 1.5 ns, so the test enables
launched by ``u_reset_core.stage[1]`` missed setup by 1.66 ns. The last one
is fixed in the RTL (finding S7 in ``doc/design_review.rst``): the gates now
take a copy of the synchronizer stage, which CTS clocks straight from the
port.

Run r7 was the first full flow with that RTL, sign-off's corner scales and
the port buffers at their pins. It was stopped during routing, once the
trials below had replaced its clock tree. Every trial starts from r7's scan
database and ends after the clock tree stage, so they compare on placement
estimates at the slow corner unless a line says global routes.

Trials
------

* a: the flow of r7 (the builder's balancing). 281 ``buf_8`` delay buffers;
  ``core_clk`` registers at 2.81 to 3.39 ns.
* b: ``-delay_buffer_derate 0`` changed nothing. The log still reads
  ``[INFO CTS-0033] Balancing latency for clock core_clk`` and
  ``[INFO CTS-0036]  inserted 280 delay buffers``.
* c: ``-no_insertion_delay`` switches the balancing off. The branches then
  spread from 1.49 ns (the sequencer's gates, which hang on the port's own
  tree) to 3.27 ns (the readout's context registers), with the free-running
  registers at 1.05 ns.
* e to h: delay cells below the gates (``balance_gate_branches``), first
  with chains placed among each branch's registers and a tap with a new
  tree for branches that also drive gates, then with the target at the
  90th and the 95th percentile, and with ``tune_port_registers`` at the end.
  Trial h reached setup +0.049 ns and hold -0.011 ns after the stage's
  repair, and put every port register within 0.29 ns of its clock's mean.
* r8 routed trial f. Its first global route read setup -8.51 ns and hold
  -4.16 ns, against -4.52 and -0.72 in r5, and the ``core_clk`` registers
  spread from 3.07 to 8.06 ns. The hold report showed why::

      1  0.118  0.747  0.690  3.215 ^ u_store.u_position.u_moment_gate.u_gate/GCLK (sg13g2_slgcp_1)
      1  0.500  3.154  2.202  5.417 ^ branch_delay_137/X (sg13g2_buf_1)
      4  0.153  0.227  1.483  6.900 ^ clkbuf_0_u_store.u_position.moment_clk/X (sg13g2_buf_8)

  Placement estimates had read both wires as short. Trials i and k moved the
  chains beside their gates, ended each in a ``buf_4``, and found two more
  weak drivers on global routes: an SRAM tap on a root gate's own output
  (``u_lane1.u_root_gate``, 0.53 pF, 1.25 ns of slew at the fast corner) and
  the tap of the free-running registers driving 1.49 pF to the seven
  buffers of its new tree, which put ``u_sb_s.read_pending`` at 7.04 ns.
* j: the root gates held at the clock entry through CTS. The tree builder
  otherwise moves every clock gate to the middle of its sinks, and did so in
  r5 too, so the root gates stand in their units and the full-rate trunk
  reaches them there. Held at the entry, their enables from the sequencer,
  launched after the whole tree, missed setup by 6.05 ns during the stage's
  repair (``u_lane1.u_root_gate.u_gate/GATE``). Dropped.
* l: the registers grouped by the top of the gate-free part of the tree
  above them, a chain at each such net where it was driven, ending in a
  ``buf_4``, a ``buf_8`` beside every gate whose output runs over 50 um, and
  no SRAM tap on a gate's own output. Kept; it is the flow of run r10.
* m: l with the clock wire capacitance of placement estimates scaled 1.4
  like the upper layers'. On global routes the spread was the same (3.2 to
  5.3 ns) and setup after the stage's repair was worse (-0.115 ns). Dropped.

Figures
-------

=====================================  ============  ============  ===========
r7 scan database, slow corner          a (builder)   h             l (kept)
=====================================  ============  ============  ===========
delay cells above the gates            281 ``buf_8``  0             0
delay and drive cells below the gates  0             300           582, 21 gate
                                                                   buffers
core_clk registers, placement ns       2.81 to 3.39  2.50 to 3.30  --
core_clk registers, global routes ns   not routed    3.07 to 8.06  3.0 to 5.3
                                                     (r8, trial f)
port registers, worst distance from    not tuned     0.28 / 0.29   0.27 / 0.12
the mean ns (core_clk / axi_clk)
setup WNS after the stage's repair ns  -0.201        +0.049        +0.017
hold WNS after the stage's repair ns   +0.031        -0.011        -0.006
=====================================  ============  ============  ===========

On global routes trial l still has three late groups: the readout's context
registers (244 of them, 4.8 to 5.3 ns), the records unit's channel
summaries (3.6 to 4.8 ns) and lane 1's twiddle registers (4.1 ns), whose own
trees are weaker on routed wires than the tree builder's estimate. The rest
of the tree lies within 3.0 to 3.3 ns. The balancing and the port tuning run
on placement estimates only; the routed stages balance the two trees
against each other and set the SRAM leads again, but do not move branches.

Not checked here: routed timing, skew and power of trial l; they come from
run r10.
