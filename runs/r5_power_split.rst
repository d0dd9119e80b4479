r5: power of the three workloads and where coarse search spends it
===================================================================

The coarse-search ratio of r5 is 21.9% against a limit of 15%
(``power-ratios``). To see where the coarse-search power goes, the
standard-cell power of r5's final netlist by clock class and by unit with
``scripts/power_split.tcl`` (target ``power-split`` in ``scripts/power.mk``).

What was run
------------

* Netlist ``build/r5/final.v`` with ``build/r5/final.spef``, read only.
* Activity from the three SAIFs that ``power-ratios`` wrote on the same
  netlist (bench runs ``workload``, ``hover`` and ``coarse``, each ending in
  ``BENCH PASS``). Their instance names match ``final.v`` one for one. The
  simulation was not run again.
* OpenSTA at the typical corner, 1.20 V and 25 C, with the kit's standard-cell
  model and the SRAMs' own typical models, ``func`` constraints and
  propagated clocks. One run of all three workloads takes 28 s on 4 threads.
  Every pin has activity from the SAIF, and only the 132 drivers of nets
  without loads (unused SRAM outputs, four unused AXI address bits) lack
  parasitics.

The clock network is found by tracing from ``core_clk`` and ``axi_clk``
through buffers, inverters and ``sg13g2_slgcp_1`` gates. A gate on a net that
runs at full rate counts as a root gate, and flops are gated or ungated by the
net at their clock pin. Root gates and flops are split at their clock pin.
Cells without a name from the RTL hierarchy are given the unit of the nearest
named cell that they drive. Hold, repair and port buffers and the reset and
test-enable trees are kept apart. The class of each cell, and how it was
found, is listed in ``cell_classes.txt`` beside the report.

Power by workload
-----------------

=============  ========  =======  ========  =========  ========  ========  ===========
workload       total     SRAMs    cells     cells,     cells,    cells,    cells
                                            clock      rest      leakage   / fine
=============  ========  =======  ========  =========  ========  ========  ===========
fine scan      56.87     35.37    21.50     13.00      8.49      0.010     100%
hover search   9.54      2.44     7.10      4.86       2.23      0.010     33.0% (40%)
coarse search  5.46      0.76     4.70      3.52       1.18      0.010     21.9% (15%)
=============  ========  =======  ========  =========  ========  ========  ===========

Figures in mW. "Clock" is the dynamic power of the traced clock network: the
tree buffers, the clock gates and the clock pins of every flop. The SRAM
figures include their leakage. ``power-ratios``, which reads the same SAIFs
with ideal clock slews, gives 21.606, 7.131 and 4.727 mW for the standard
cells and the same two ratios.

Coarse search by category
-------------------------

The script's table, in mW (leakage in uW)::

  category                                      cells      fine     hover    coarse coarse%   leak uW
  1 full-rate clock                                       2.181     2.181     2.181   46.4%
    trunk buffers above the root gates             91     1.353     1.353     1.353   28.8%      0.06
      of which delay buffers (delaybuf_*)          70     1.027     1.027     1.027   21.8%
    root gates, clock pins                         21     0.043     0.043     0.043    0.9%
    branch buffers to ungated flops and taps       43     0.653     0.653     0.653   13.9%      0.03
      of which delay buffers (delaybuf_*)          21     0.295     0.295     0.295    6.3%
    ungated flops, clock pins                      26     0.110     0.111     0.111    2.4%
    ungated flops, data                            26     0.022     0.020     0.020    0.4%      0.02
  2 gated clock branches                                 10.839     2.700     1.356   28.8%
    root gates, latch and gated output             21     0.024     0.006     0.003    0.1%      0.01
    buffers below the gates                      2308     7.259     1.777     0.882   18.7%      1.61
      of which delay buffers (delaybuf_*)         144     0.699     0.173     0.084    1.8%
    leaf gates                                    107     0.106     0.026     0.013    0.3%      0.05
    gated flops, clock pins                      5345     3.450     0.890     0.458    9.7%
  3 data logic                                            8.467     2.205     1.157   24.6%
    u_lane0                                      3083     2.632     0.656     0.325    6.9%      0.53
    u_lane1                                      3076     2.641     0.655     0.321    6.8%      0.53
    u_readout                                    4847     0.549     0.201     0.127    2.7%      1.02
    u_twiddle                                     422     0.621     0.156     0.079    1.7%      0.07
    u_ingress                                    2882     0.132     0.046     0.036    0.8%      0.69
    u_sequencer                                   907     0.016     0.013     0.012    0.3%      0.28
    repair buffers                               3599     1.541     0.388     0.208    4.4%      0.92
    hold buffers                                 1212     0.273     0.072     0.040    0.8%      0.49
    (other units and buffers, each under 0.01 mW in coarse search)
  4 leakage, all standard cells                           0.010     0.010     0.010    0.2%      9.98
  standard cells, sum of categories             39787    21.497     7.096     4.704
  standard cells, report_power                           21.496     7.096     4.704

What dominates
--------------

Almost half of the coarse-search standard-cell power (2.18 mW) runs at full
rate in every workload, against about 0.2 mW in the power budget of the
specification. Most of it is latency balancing. The tree builder put 91
``sg13g2_buf_8`` delay buffers on full-rate nets, and they take 1.32 mW, 28%
of coarse search. They stand in front of the clock gates whose own branches
are short, because those gates sit at the clock entry beside the root gates
of the large units:

=======================================  ============  ==========================
gate or sinks                            chain depth   delay buffers in the chain
=======================================  ============  ==========================
``u_sequencer`` gates (seven)            16 to 19      13 to 16
``u_sb_s``, ``u_sb_b`` data gates        15, 14        12, 11
``u_ingress.u_output_gate``              15            12
``u_twiddle.u_root_gate``                12            9
``u_ingress.u_root_gate``                9             6
ungated flops on ``core_clk``            23            19
root gates of the lanes, readout,        3             0
registers
=======================================  ============  ==========================

Of the 21 gates that the trace finds on full-rate nets, only 8 are the unit
root gates (``u_root_gate`` of both lanes, ingress, readout, records,
registers, store and twiddle). The other 13 (sequencer, SB data, ingress
output, store compute, and the two AXI front-end gates) sit directly on the
trees, so they have no root gate above them and pull the trunk out to them.
The SB_S and SB_B clock taps (``sram_tap_6``, ``sram_tap_7``) also hang on
full-rate nets.

The gated part behaves as planned. Between fine scan and coarse search the
gated branches fall from 10.84 to 1.36 mW and the data logic from 8.47 to
1.16 mW, 12.5% and 13.7% of their fine-scan power at one slot in eight. The
gated branches and data logic alone would give a coarse ratio of
(4.704 - 2.181) / (21.497 - 2.181) = 13.1%. With that part unchanged,
coarse search meets 15% only with the full-rate clock at 0.44 mW or less.
Taking out the 91 full-rate delay buffers alone would leave 16.8%
(arithmetic, not a run), so the trunk buffers and the ungated branch must
shrink too.

The SRAM model
--------------

The SRAM figures rest on the kit's own Liberty models of the three macros.
These are not typical-only: the kit has each at ``typ_1p20V_25C``,
``slow_1p08V_125C`` and ``fast_1p32V_m55C``, with different energies and
leakage (a read on port A of the 256x32 two-port macro costs 26.0 pJ at
typical, 22.0 pJ slow and 34.0 pJ fast). Their power is a scalar energy per clock edge for
each state of the enables, with no dependence on slew or load, and OpenSTA
weights these states by the probabilities of the enable pins taken as
independent. The SRAM and total figures are estimates for that reason.

What was not checked
--------------------

* The SAIFs come from the ``power-ratios`` run on this netlist. The
  simulation was not repeated here.
* Verilator simulates without delays, so the SAIFs hold no glitches, and the
  data logic (multipliers and adders most of all) reads low.
* Only the typical corner was run. No figure here is at the slow or fast
  corner.
* The split of a flop at its clock pin is not exactly additive. For the
  gated flops in coarse search, the clock pin alone gives 0.458 mW, while
  stopping the clock and keeping the data pins lowers the flops by 0.478 mW.
  The table uses the first figure.
* The unit of an unnamed cell follows the named cells that it drives, so
  logic shared between units goes to the unit that most of its nearest loads
  belong to. Two tie cells drive no named cell and stay unattributed.
* The ratio limits are judged by ``power-ratios``. ``power-split`` reports
  them, but fails only on missing or damaged inputs, an unparsed report line
  or categories that do not add up to ``report_power`` within 1%. Its
  self-test (target ``selftest-power-split``) rejects a truncated fine-scan
  SAIF, a SPEF without the ``core_clk`` port net and a missing SPEF.
