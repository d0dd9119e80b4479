T4s to r5: fanout trees, clock splits and repair on routed parasitics
=====================================================================

T4 was the frozen RTL's first routed layout. It went through a whole
``signoff run`` (T4s), the causes of its misses were traced, the fixes were
tried on copies of the same placement (e1 to e7), and the block was then
rebuilt from a clean checkout with all of them (r5).

T4s: the first full sign-off run of the frozen RTL's layout
-----------------------------------------------------------

::

  FAIL  rtl          pending/*: nothing fails under the pending row emr_demod:rtl: remove the row
  OPEN  slack        recovery/func/slow_1p08V_125C: -1.7984 ns (at least 0),
                     u_reset_core.stage[1]$_DFF_P_/Q to u_lane1.product_entry[3]$_DFF_PN0_/RESET_B
                     setup/func/slow_1p08V_125C: -3.083 ns (at least 0),
                     u_records.popped$_DFF_PN0_/Q to u_records.mcu_rec_data[32]$_DFF_PN0_/D;
                     202 of 11524 endpoints miss
  OPEN  clocks       slew/func/typ_1p20V_25C: 812.22 ps (at most 150),
                     u_records.g_channel[6].summary[16]$_DFF_PN0_/CLK; 166 of 5371 pins over
  OPEN  electrical   fanout: clkbuf_0_u_ingress.sample_clk/X 32 (at most 8);
                     port_buffers: 10 ports meet logic with no buffer or pad between: scan_in[2], ...
  PASS  drc, lvs, gatesim, equiv, crossings, ir (0.13%), power (59.6 mW), mutants, coverage
  SIGNOFF FAIL emr_demod (not signed off): 25 passed; failed: rtl; open: slack, clocks,
  electrical, record

The layout matches the frozen RTL, so the ``rtl`` row left the pending list.

Diagnosis
---------

* Recovery. The core reset reached its 5,274 flops through chains of up to
  seven ``buf_1`` that placement repair had strung one after another. The
  flow's reports had never shown it, because they listed the clock groups
  but not the asynchronous one.
* The clock gates' test enables (``core_gate_open``, which opens every gate
  during reset) had the same kind of chain, and their root gates at the
  clock entry have early clocks.
* Fanout and clock slew. The tree builder leaves small gated nets without
  leaf buffers: a root buffer drove 32 flops, and branch buffers drove four
  to seven flops up to 500 um away (``Average sink wire length 511.77 um``).
* Setup. The worst paths are the records output select and long control
  nets with weak drivers. On the first routes a ``nor2_2`` drove 0.339 pF
  with 2.18 ns of slew. Global-route setup repair had been skipped because
  it only ran within 1 ns of closure.
* Extraction against the global-route estimate. The same nets read 30 to 60%
  more capacitance once extracted (0.254 pF against 0.331, 0.243 against
  0.381 in e3), most of them on Metal3 to Metal5 over the SRAMs' Metal4
  obstructions and beside the Metal5 straps. Repair on global routes aimed
  at the wrong load, and the first extraction read 1.4 ns worse than the
  global routes.

Fixes and trials
----------------

All trials start from the same global placement of the frozen netlist.

=====  ============================================================  ==============  ==============  ===============
run    change                                                        global route    first extract.  final (extr.)
=====  ============================================================  ==============  ==============  ===============
T4     before (committed scripts of 099ccf5)                         -2.64           -5.22           -2.34 / +0.017
e1     reset trees, clock split by fanout, scan port buffers,        -1.91           --              --
       buf_8 tree at 200 um
e3     e1, placement slew and load margins, split by span            -1.98           -3.38           -3.57 / -0.103
e4     e3, test-enable tree                                          -2.61           --              --
e5     e4, setup repair on global routes whatever the miss           -0.69           -2.06           -3.61 / -0.239
e6     e5, 1.4 x layer capacitance on Metal3 to Metal5               -1.99           -2.69           -1.69 / -0.562
       (TNS at first extraction -11.6, e5: -84.7)
e7     e6, setup repair in the extracted round whatever the miss     (e6)            (e6)            -0.70 / -0.420
=====  ============================================================  ==============  ==============  ===============

Setup WNS in ns at the slow corner, from the flow's own extraction; the last
column adds hold WNS at the fast corner. e2 placed with the margins alone and
was stopped after its tree, and e3 went on from its database. e1 and e4
stopped after global routing, e1 first at an overflow of 8 tracks in the lane 1 channel beside
SB_S, after which Metal3 to Metal5 keep more tracks.

* e3 and e5 ended worse than their first extraction: the extracted round
  skipped setup repair (it ran only within 1 ns), and the rerouted nets
  moved the worst path.
* In e7 the setup misses left were clock-gate test enables: repair had
  merged two leaves of the built tree behind a ``buf_1`` that drove 16
  enables with 2.2 ns of slew, and the test-enable logic took its input
  from a leaf of the reset tree, four levels down. The trees now move only
  their own pins.
* r5's first try also kept the trees' nets from repair (dont_touch). Repair
  after the clock tree then stopped::

    [ERROR ODB-0372] Attempt to disconnect iterm _38645_/A of dont_touch net core_reset_n

  Kept buffers instead of nets would stop any move that reconnects a kept
  buffer's input, so the trees are left to repair, and the second extracted
  round is relied on to mend a merged leaf.
* e7's hold misses (scan data in the records and the AXI read data) came
  from the nets that its round routed again, so the flow now runs a second
  extracted round.

r5: the rebuild with every fix
------------------------------

r5 is ``make signoff`` in an empty build folder. Its first try (r5a, flow
of 62388ea) stopped at the clock tree, as above. The routed database comes
from the flow of 54b20de, and the finish stage, views and sign-off from
d2a0dd8, whose only change renames nets (below), so ``make`` at d2a0dd8
rebuilds it. Global routing ended with no overflow, detailed routing with no
violation and no antenna net.

=================================  ==========  ===========  ===========  ===========
setup at the slow corner (ns)      global      first        after one    final
                                   route       extraction   round        (flow)
=================================  ==========  ===========  ===========  ===========
WNS                                -1.764      -1.373       -1.395       -0.855
TNS                                -41.7       -4.97        -4.11        -4.34
hold WNS, fast corner              -0.198      --           -0.026       +0.045
=================================  ==========  ===========  ===========  ===========

The first sign-off run of r5 could not read the final netlist::

  ERROR rtl          error run: yosys exited with 1: .../final.v:119031: ERROR: Cannot add
                     cell `\clock_split_clknet_0_u_ingress_sample_clk_0_0' because a signal with
                     the same name was already created at .../final.v:38009.7-38009.52!
  FAIL  parasitics   1892 of 39938 loaded nets have no or partial parasitics

The fanout trees named each buffer and its output net alike (2,011 of
them). The finish stage now renames such nets, and the second run
(``signoff run --record``, in ``runs/signoff.csv``) read::

  PASS  drc, lvs, rtl, equiv, structure, crossings, gatesim, power (56.0 mW), ir (0.128%),
        parasitics, routing, antenna, placement, macros, grid, coverage, mutants, sdc
  OPEN  slack        setup/func/slow_1p08V_125C: -1.6625 ns (at least 0),
                     u_reset_core.stage[1]$_DFF_P_/Q to u_store.u_root_gate.u_gate/SCE;
                     45 of 11524 endpoints miss, by 18.72 ns in all
  OPEN  clocks       port_skew/func/slow_1p08V_125C/core_clk: 0.70285 ns (at most 0.5),
                     u_records.g_channel[3].summary[19]$_DFF_PN0_/CLK at 3.414, mean 2.711
                     port_skew/func/slow_1p08V_125C/axi_clk: 0.6702 ns (at most 0.5),
                     u_reset_axi.stage[0]$_DFF_P_/CLK at 3.651, mean 2.98
  OPEN  electrical   slew/func/slow_1p08V_125C: 2 pins over; worst
                     u_lane1.operand_difference[9]$_DFF_PN0_/D 2.698 ns (at most 2.507)
                     capacitance/func/slow_1p08V_125C: 14 pins over; worst output1977/X 372.9 fF
  SIGNOFF OPEN emr_demod (not signed off): 26 passed; open: slack, clocks, electrical

==============================================  ================  ================
figure (sign-off)                               T4s               r5
==============================================  ================  ================
setup WNS, slow corner                          -3.083 ns         -1.663 ns
failing setup endpoints                         202               45
recovery WNS, slow corner                       -1.798 ns         met (+0.94 ns)
hold WNS (fast corner)                          +0.040 ns         +0.008 ns
clock-pin slew, typical corner                  812 ps            134 ps
fanout over 8                                   10 pins           none
slew / load misses, slow corner                 30 / 26 pins      2 / 14 pins
port skew                                       0.347 ns          0.703 ns
clock power                                     12.9 mW           9.3 mW
placed cells, cell area                         38,696, 703,528   39,787, 697,782
==============================================  ================  ================

What is left
------------

* Setup. Every one of the five worst paths runs from the core reset
  synchronizer (``u_reset_core.stage[1]``) to a clock gate's test enable.
  The synchronizer is an ungated flop, so the tree balanced it against the
  gated branches and clocks it 3.25 ns after the port (19 delay buffers),
  while the root gates at the clock entry see the clock after 0.8 to 1.5 ns.
  That skew takes about 2 ns of the period. Moving the synchronizer's clock
  earlier would spend the removal margin of the 5,274 reset pins (0.74 ns at
  the fast corner), so it needs its own trial.
* Port skew. The first flops of chains 6 and 7 (the scan_in ports' loads)
  sit on late branches, 0.67 to 0.70 ns after the mean of their clock's
  port registers.
* Electrical. Two nets over the slew limit and 14 over the load limit, most
  of them long nets driven by register outputs and by the output port
  buffers, which the extracted rounds do not buffer.
* The test-enable tree lost its shape again: on the worst path a leaf of
  the built tree feeds three ``buf_1`` in a row, each driving up to 8
  enables with up to 1.16 ns of slew. Repair after the tree removes
  buffers (its unbuffer move) and its fanout repair then strings weak ones.
  r6 tried ``repair_timing -skip_buffer_removal`` at every stage from r5's
  scan database. The trees were whole after global routing but had the same
  ``buf_1`` chains after the extracted rounds, so the chains come from those
  rounds' own repair (cells named ``fanoutNNNNN``, from repair_design). r6
  ended worse than r5 (setup -1.674 ns, TNS -7.5, hold -0.089 ns at the fast
  corner, in the flow's own extraction), and the change was not kept.
* The flow's own extraction reads the worst path 0.8 ns better than sign-off
  (-0.855 against -1.663 ns). On that path sign-off reads about 11% more
  net capacitance (0.340 pF against 0.305 on the reset root, 0.204 against
  0.184 on a test-enable leaf), so the flow's repair target is short of
  sign-off's.
