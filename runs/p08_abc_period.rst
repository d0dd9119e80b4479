p08: the period reaches ABC's mapper
====================================

p07 (commit 8ae87bc) still missed ``core_clk`` by 2.01 ns after placement.
Its worst paths ran 38 to 54 stages through arithmetic that needs about half
of that::

  Startpoint: u_store.u_position.left[1]
  Endpoint: u_store.u_divider.work[40]      54 stages   -2.01 ns
  Startpoint: u_lane1.product_re[0]
  Endpoint: u_lane1.sum_re[30]               38 stages   -1.52 ns

A 20-bit add synthesized alone had +3.4 ns, and the same RTL in the full
design came out as a ripple chain. The synthesis script gave ABC its own
mapping script (``map -B 0.9; topo; stime -c; upsize -c; dnsize -c``), and
``abc -D`` passes the period only into the default script, so ``map`` had no
delay target and its area recovery relaxed every cone toward the longest
path in the design. With ``{D}`` in the script (``map {D}``, ``upsize {D}``,
``dnsize {D}``) the period reaches the mapper and the sizers.

The RTL changed in the same step (f9b1ecd): carry-save products in the lanes,
a record queue whose pop lands one edge late, registered segment-end
compares in the sequencer.

==========================  ============  ============
figure                      p07           p08
==========================  ============  ============
core_clk WNS (placed)       -2.01 ns      +0.11 ns
core_clk TNS                -378.8 ns     0
logic cells (synthesized)   29,990        29,183
cell area (synthesized)     487,319 um2   474,564 um2
==========================  ============  ============

p09 (866d948) then dropped the ``keep`` attributes that the lanes and the
record queue had used to hold their carry trees against the old mapping:
about 60 kept nets had been left without loads. It gave 28,490 logic cells,
lanes still meeting, the record queue at -0.1 ns from ``mcu_rec_ready``
before timing repair, and the readout at -0.51 ns while its pipelining was
still in progress.

BINS stays at 8. The placed design of p08 has 35,690 standard cells, nearest
to the estimate of 32,000, and a trial synthesis at BINS = 6 saved only 44 of
25,113 mapped cells, because each lane still does one update a cycle.
