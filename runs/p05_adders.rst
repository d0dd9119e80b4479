p05: fast adders in synthesis
=============================

The first placements of the full RTL missed ``core_clk`` by 3.9 ns, and the
lane sums, the record queue and the divider were the worst groups. Yosys maps
``$lcu`` to a ripple chain unless told otherwise, and ABC does not
restructure it.

p05 repeated p04 with ``-extra-map +/choices/kogge-stone.v`` in synthesis:

==================================  ==========  ===========
endpoint group                      p04 ripple  p05 prefix
==================================  ==========  ===========
``u_store.u_divider.work[*]``       -3.94       -2.94
``u_readout.g_lane[*].mag_raw[*]``  -1.91       -1.59
``u_lane1.sum_re[*]``               -1.72       -1.42
``u_records.queue[*]``              -1.72       -0.98
``u_lane0.sum_re[*]``               -1.70       -0.43
==================================  ==========  ===========

WNS improved by 0.95 ns and TNS by 250 ns, for 1,469 more cells (+5%) and
7,800 um2 (+1.6%). The prefix adders are the flow's default from p05 on.
