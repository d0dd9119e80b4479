b02: first routed block and first full sign-off run
===================================================

b02 took p07's placement (commit 8ae87bc, -2.01 ns at ideal clocks) through
scan stitching, clock trees, routing, fill and GDS, however dirty, to find
what the later stages and the sign-off command do with this block.

Flow
----

* b01 stopped at global routing with 3 overflows on Metal5 in the lane 1
  channel beside the west end of SB_S (GRT-0116). The Metal5 adjustment went
  from 0.15 to 0.10, and b02 routed with no overflow.
* On routed wires the core tree read 2.45 ns of insertion and the AXI tree
  3.31 ns at the crossing registers, so seven AXI root buffers were taken out
  (0.04 ns apart after).
* repair_timing at global routing once stopped with DRT-9419 (a resized cell
  that the router's pin access did not know). Repair now keeps footprints,
  and setup repair at global routing runs only within 1 ns of closure.
* Detailed routing took about 11 minutes on 8 threads with no router
  violation and no antenna net.

Sign-off (``signoff run``, all checks, on b02)
----------------------------------------------

::

  PASS  drc          3 of 3 items passed
  PASS  lvs          12 of 12 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  ir           2 of 2 items passed    (VSS 0.154 %, VDD 0.080 %)
  PASS  power        4 of 4 items passed    (59.1 mW with the macros)
  FAIL  slack        setup/func/slow_1p08V_125C: -5.0998 ns ... 811 of 11624 endpoints miss
  FAIL  electrical   fanout: clkbuf_0_u_ingress.sample_clk/X 32 (at most 8)
  FAIL  clocks       slew/func/typ_1p20V_25C: 392.09 ps (at most 150)
  FAIL  structure    constant_output: s_axi_bresp[0], s_axi_rresp[0]
  FAIL  rtl          the layout is older than the RTL
  SIGNOFF FAIL emr_demod (not signed off): 24 passed; failed: rtl, structure,
  slack, clocks, electrical, record

Diagnosis and what followed
---------------------------

* Slack: the RTL of p07 was still 2 ns short, and routing added about 2 ns on
  long Metal5 nets that detour around the SRAMs (a weak o21ai_1 on 0.24 pF,
  3.5 ns of slew). The RTL was pipelined and synthesis got the period (p08,
  p09, r3).
* Electrical and clocks: gated clock branches were built with a fanout of 32
  below the leaf gates, which breaks the kit's fanout limit of 8 and gives
  392 ps of clock slew at the typical corner. The tree must honour the limit
  below every gate, not only from the root.
* Structure: the constant response bit and the ignored address bits are now
  listed with their reasons in the sign-off configuration (bb80011).
* Power on b02's netlist (the project's own check): coarse search reads
  24.2% of fine scan against 15%, because 92 clock buffers above the root
  gates (1,868 ``sg13g2_buf_16`` in the whole tree) run at full rate. The
  tree needs smaller buffers and its balancing delay below the root gates.

DRC, LVS, IR drop, gate-level simulation and power all run and pass on this
block, so the remaining work is timing and the clock tree.
