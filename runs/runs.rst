Runs
====

Every run of the flow, in order. Timing is setup at the slow corner (1.08 V,
125 C) in ``func`` mode with 5% derates and the locked uncertainties. Through
placement the clocks are ideal and the parasitics are placement estimates.
Hold is at the fast corner after the clock tree, and at the slow corner with
ideal clocks before it. "Cells" counts placed standard cells (repair buffers
included). A record of each run that decided something is beside this table.

.. list-table::
   :header-rows: 1

   * - run
     - RTL commit
     - stage reached
     - WNS ns
     - TNS ns
     - hold WNS ns
     - overflow
     - DRC
     - cells / area um2
     - record
   * - p01
     - first full RTL (uncommitted)
     - place
     - -4.39 (test-control paths)
     - -4934
     - -0.64
     - 0
     - --
     - 28,439 synthesized
     -
   * - p04
     - before f6921c9 (uncommitted)
     - place, ripple adders
     - -3.89
     - -685.2
     - -0.64
     - 0
     - --
     - 28,615 synthesized / 479,559
     - ``p05_adders.rst``
   * - p05
     - same
     - place, Kogge-Stone adders
     - -2.94
     - -435.3
     - -0.64
     - 0
     - --
     - 30,084 synthesized / 487,327
     - ``p05_adders.rst``
   * - p07
     - 8ae87bc
     - place
     - -2.01
     - -378.8
     - -0.64
     - 0
     - --
     - 30,139 synthesized / 487,319
     - ``p08_abc_period.rst``
   * - b01
     - about 7f4203a (p07's database)
     - route (global), stopped
     - -6.00
     - -2079.8
     - -1.03
     - 3, then 0
     - --
     - --
     - ``b02_first_route.rst``
   * - b02
     - p07's database
     - finish (GDS, views)
     - -4.32 (extracted)
     - -690.2
     - -0.163
     - 0
     - 0 router
     - 64.6% / 753,811
     - ``b02_first_route.rst``
   * - p08
     - f9b1ecd
     - place
     - +0.11
     - 0
     - -0.63
     - 0
     - --
     - 35,690 / 601,593
     - ``p08_abc_period.rst``
   * - p09
     - 866d948
     - place
     - -0.51 (readout, being pipelined)
     - -15.5
     - -0.64
     - 0
     - --
     - 28,639 synthesized
     - ``p08_abc_period.rst``
   * - r3
     - 08bbbe5 (frozen)
     - route (global), stopped
     - -0.21 after the tree
     - --
     - -0.082 after the tree
     - 10
     - --
     - 34,914 / 595,433
     - ``r4_frozen_rtl.rst``
   * - r4
     - 74e77e5 (frozen RTL)
     - route (detailed)
     - -2.64 at global routing
     - -109.5
     - -0.105
     - 0
     - 0 router
     - 34,940 / 596,627
     - ``r4_frozen_rtl.rst``
   * - T4
     - 74e77e5 (frozen RTL)
     - route, extracted repair round
     - -2.34
     - -163.2
     - +0.017
     - 0
     - 0 router
     - --
     - ``r4_frozen_rtl.rst``
   * - T4s
     - 74e77e5 (frozen RTL), T4's database
     - full ``signoff run``
     - -3.083 (sign-off), recovery -1.798
     - -172.9
     - +0.040
     - 0
     - 0 (kit deck)
     - 38,696 / 703,528
     - ``r5_trees_and_repair.rst``
   * - e1
     - 08bbbe5 (frozen), flow of 6598d3f in part
     - route (global), stopped at 8 overflows
     - -1.91 at global routing
     - -195.6
     - -0.154
     - 8, then 0
     - --
     - --
     - ``r5_trees_and_repair.rst``
   * - e3
     - same
     - finish
     - -3.57
     - -329.0
     - -0.103
     - 0
     - 0 router
     - --
     - ``r5_trees_and_repair.rst``
   * - e4
     - same
     - route (global), stopped
     - -2.61 at global routing
     - -165.3
     - -0.134
     - 0
     - --
     - --
     - ``r5_trees_and_repair.rst``
   * - e5
     - same
     - finish
     - -3.61
     - -75.8
     - -0.239
     - 0
     - 0 router
     - --
     - ``r5_trees_and_repair.rst``
   * - e6
     - same
     - finish
     - -1.69
     - -22.4
     - -0.562
     - 0
     - 0 router
     - --
     - ``r5_trees_and_repair.rst``
   * - e7
     - same, e6's first routes
     - finish
     - -0.70
     - -15.6
     - -0.420
     - 0
     - 0 router
     - --
     - ``r5_trees_and_repair.rst``
   * - r5a
     - 08bbbe5 (frozen), flow of 62388ea
     - cts, stopped (ODB-0372)
     - --
     - --
     - --
     - --
     - --
     - --
     - ``r5_trees_and_repair.rst``
   * - r5
     - 08bbbe5 (frozen), flow of d2a0dd8
     - full ``signoff run`` (SIGNOFF OPEN)
     - -1.663 (sign-off), -0.855 (flow)
     - -18.7
     - +0.008
     - 0
     - 0 (kit deck)
     - 39,787 / 697,782
     - ``r5_trees_and_repair.rst``
   * - r6
     - 08bbbe5 (frozen), flow of d6118a5 with setup repair told to keep buffers (not kept)
     - finish (flow's extraction only)
     - -1.674
     - -7.5
     - -0.089
     - 0
     - 0 router
     - --
     - ``r5_trees_and_repair.rst``
   * - r7
     - 33a5dbb (gate hold flops), flow of 8ca3434 (corner scales, port buffers at their pins)
     - route, stopped (tree replaced)
     - -0.201 (after CTS repair)
     - -0.724
     - +0.031
     - --
     - --
     - --
     - ``r7_clock_branches.rst``
   * - r7 a to m
     - 33a5dbb, r7's scan database, clock tree trials
     - cts (trial l: first global route)
     - +0.017 (trial l)
     - 0.0
     - -0.006
     - --
     - --
     - --
     - ``r7_clock_branches.rst``
   * - r8
     - 33a5dbb, trial f's tree
     - route, stopped after the first global route
     - -8.509 (global routes, before repair)
     - -1438
     - -4.162 (slow)
     - 0
     - --
     - --
     - ``r7_clock_branches.rst``
   * - r9
     - 33a5dbb, flow of 4b4ae16 (trial f's tree), clean clone
     - synth to route, stopped with r8
     - --
     - --
     - --
     - --
     - --
     - --
     - ``r7_clock_branches.rst``
   * - r10
     - 33a5dbb (gate hold flops), flow of 03ed820, ``make signoff`` in an empty build folder of a clean clone
     - full ``signoff run`` (SIGNOFF FAIL: crossings; slack, clocks, electrical open), then ``--record`` (SIGNOFF OPEN)
     - -1.779 (sign-off and flow)
     - -18.4
     - -0.245 (fast)
     - 0
     - 0 (kit deck)
     - 40,940 / 706,301
     - ``r10_closure.rst``
   * - r10 o
     - 33a5dbb, r10's scan database, flow after 65dbc9a (clock nets below delay cells split, split again after port tuning)
     - cts
     - +0.013
     - 0.0
     - -0.006
     - --
     - --
     - --
     - ``r10_closure.rst``
   * - s9
     - 33a5dbb, r10's scan database, flow after 1a9ee61 (one buffer for each macro-row side below a gate)
     - cts, then a global route probe
     - -0.078 (cts)
     - -0.149
     - -0.004
     - --
     - --
     - --
     - ``r11_closure.rst``
   * - r11
     - 1a9ee61 (two-stage synchronizer, S8), flow of 11e4e22, ``make signoff`` in an empty build folder of a clean clone
     - full ``signoff run`` (SIGNOFF FAIL: slack, and three stale pending rows)
     - -0.636 (sign-off and flow), 4 endpoints
     - -1.06
     - +0.073 (fast)
     - 0
     - 0 (kit deck)
     - 40,666 / 702,167
     - ``r11_closure.rst``
   * - e11
     - 1a9ee61, r11's first extracted round, one more round with signal slew held to 1.5 ns
     - route (extracted, own extraction)
     - -0.122
     - --
     - +0.087 (fast)
     - 0
     - --
     - --
     - ``r11_closure.rst``
   * - r12
     - 1a9ee61, flow of 90217e0, ``make signoff`` in an empty build folder of a clean clone
     - full ``signoff run`` (every design check passes; fails on the stale slack row and on r10's record), then ``--record`` with that row removed (SIGNOFF PASS)
     - +0.049 (sign-off), +0.097 (flow)
     - 0.0
     - +0.062 (fast)
     - 0
     - 0 (kit deck)
     - 40,714 / 703,370
     - ``r11_closure.rst``
   * - r13
     - 1a9ee61, flow of 90217e0, ``make signoff`` in an empty build folder of a clean clone at 54e8db2
     - full ``signoff run``: SIGNOFF PASS (29 checks, the record against r12's included); own checks fail on clock skew and power ratios
     - +0.049 (sign-off), +0.097 (flow)
     - 0.0
     - +0.062 (fast)
     - 0
     - 0 (kit deck)
     - 40,714 / 703,370
     - ``r11_closure.rst``
   * - r14
     - 1a9ee61, flow of 9b912d3, ``make signoff`` in an empty build folder of a clean clone
     - full ``signoff run``: every design check passes, fails only on the record of r12's figures; own checks fail on power ratios (17.5%); clock skew 0.691 ns met
     - +0.054 (sign-off), +0.075 (flow)
     - 0.0
     - +0.069 (fast)
     - 0
     - 0 (kit deck)
     - 40,540 / 701,723
     - ``r14_closure.rst``
   * - r15
     - 1a9ee61, flow of 6f55bc4 (trunk sizing), ``make signoff`` in an empty build folder of a clean clone
     - full ``signoff run``: every design check passes, fails only on the record of r12's figures; own checks fail on power ratios (17.0%) and clock skew (0.840 ns); trunk sizing dropped
     - +0.160 (sign-off), +0.160 (flow)
     - 0.0
     - +0.060 (fast)
     - 0
     - 0 (kit deck)
     - 40,661 / 703,730
     - ``r14_closure.rst``
   * - r16
     - 1a9ee61, flow of 9b912d3, ``make signoff`` in an empty build folder of a clean clone at ea4eac7 (release 1.0)
     - full ``signoff run``: SIGNOFF PASS (29 checks, the record against r14's included); ``signoff run --release``: SIGNOFF PASS (29 checks); own checks fail only on power ratios (17.5%)
     - +0.054 (sign-off), +0.075 (flow)
     - 0.0
     - +0.069 (fast)
     - 0
     - 0 (kit deck)
     - 40,540 / 701,723
     - ``r14_closure.rst``, ``r16_worst_paths.rst``
   * - t1
     - ed036f0, root gates moved to the entry at the tree stage, core_clk pin in the middle of the south edge
     - tree stage: enable wires unbuffered; power not measured
     - -4.521 (tree stage, root gate enable)
     - -13.6
     - -0.030 (fast)
     - --
     - --
     - --
     - ``r17_short_clock.rst``
   * - t3
     - ed036f0, root gates set at the entry at placement
     - tree stage; coarse/fine 15.8% on placement estimates
     - -0.600 (tree stage)
     - -1.47
     - -0.034 (fast)
     - --
     - --
     - --
     - ``r17_short_clock.rst``
   * - t4
     - ed036f0 with the SB and bank gate enables of a9f9910
     - routed; second repair round stopped on GRT-0703 in balance_trees
     - -0.573 (tree stage), -0.484 (first extracted round)
     - -0.57
     - -0.035 (fast, tree stage)
     - --
     - --
     - --
     - ``r17_short_clock.rst``
   * - t5
     - ed036f0, free-running registers behind one buffer at the entry
     - tree stage; coarse/fine 15.5%
     - -0.542 (tree stage)
     - -1.03
     - -0.022 (fast)
     - --
     - --
     - --
     - ``r17_short_clock.rst``
   * - t6
     - ed036f0, full-rate nets rebuilt by hand
     - tree stage; coarse/fine 15.1%
     - -0.839 (tree stage)
     - -1.78
     - -0.036 (fast)
     - --
     - --
     - --
     - ``r17_short_clock.rst``
   * - t8
     - ed036f0, sequencer-side gates at the phase counter, axi_clk as a repeater row
     - tree stage; coarse/fine 15.2%
     - -0.098 (tree stage)
     - -0.10
     - +0.015 (fast)
     - --
     - --
     - --
     - ``r17_short_clock.rst``
   * - t9
     - ed036f0, gates and registers grouped apart
     - tree stage; coarse/fine 15.1%
     - -0.229 (tree stage)
     - -0.28
     - -0.009 (fast)
     - --
     - --
     - --
     - ``r17_short_clock.rst``
   * - t10
     - ed036f0, register groups by count
     - tree stage; coarse/fine 15.0% (15.04%, a miss)
     - -0.768 (tree stage)
     - -0.96
     - -0.012 (fast)
     - --
     - --
     - --
     - ``r17_short_clock.rst``
   * - t11
     - ed036f0, the free-running branch's buffer at the entry
     - tree stage; coarse/fine 14.98%
     - -0.073 (tree stage)
     - -0.12
     - +0.007 (fast)
     - --
     - --
     - --
     - ``r17_short_clock.rst``
   * - r17
     - 187cd91, ``make signoff`` in an empty build folder of a clean clone
     - stopped at the global-route stage: EST-0104 in repair_design after balance_trees removed cells in the database; tree stage: coarse/fine 14.8% on placement estimates
     - -0.222 (tree stage)
     - -0.23
     - -0.012 (fast, tree stage)
     - --
     - --
     - --
     - ``r17_short_clock.rst``
   * - r18
     - f4c4b86, ``make signoff`` in an empty build folder of a clean clone
     - full ``signoff run``: fails on slack (SB_S macro gate enable), clocks (clock-pin slew 276 ps), rtl (hierarchical reference in the ingress's check flops) and record; own checks not run (the clone's sources were touched and make rebuilt the flow; stopped); coarse/fine 14.8% on its final netlist
     - -0.145 (sign-off), -0.145 (flow)
     - -0.15
     - +0.084 (fast)
     - 0
     - 0 (kit deck)
     - --
     - ``r17_short_clock.rst``
   * - r19
     - dcfcb42, ``make signoff`` in an empty build folder of a clean clone
     - full ``signoff run``: fails on clocks (clock-pin slew 226 ps on 6 lane 0 pins) and record; every own check passes: coarse/fine 14.9%, hover/fine 26.9%, core_clk skew 0.799 ns
     - +0.026 (sign-off), +0.026 (flow)
     - 0.0
     - +0.084 (fast)
     - 0
     - 0 (kit deck)
     - 40,855 / 709,000
     - ``r17_short_clock.rst``
   * - r20
     - e1328d0, ``make signoff`` in an empty build folder of a clean clone
     - stopped at the global-route stage: EST-0104 in repair_design after balance_trees removed and then added cells; tree stage: coarse/fine 14.8% on placement estimates
     - -0.083 (tree stage)
     - -0.11
     - -0.008 (fast, tree stage)
     - --
     - --
     - --
     - ``r17_short_clock.rst``
   * - r21
     - 8f38aa6, ``make signoff`` in an empty build folder of a clean clone
     - ``signoff run``: clock-pin slew met, fails on electrical (3 pins over 300 fF) and record; own checks fail on the clock report (core_clk skew 1.018 ns, SB_S lead 0.287 ns), coarse/fine 14.8%; change taken back
     - +0.141 (flow)
     - 0.0
     - +0.061 (fast, flow)
     - 0
     - --
     - --
     - ``r17_short_clock.rst``
   * - t12
     - 161803f's RTL; r19's scan database, macro row sides by the nearer row edge and the new skew trim
     - routed; the second repair round's trim left core_clk at 2.215 to 3.289 ns (four lane 0 registers in the south-east corner early on a side buffer of their own); final figures not read
     - --
     - --
     - --
     - 0
     - --
     - --
     - ``r22_release_1_1.rst``
   * - t13
     - 161803f's RTL; r19's tree stage and first routes, both repair rounds and finish with the new skew trim
     - ``signoff run --only clocks,slack,electrical`` passes (clock-pin slew 70 ps); core_clk skew 0.765 ns, coarse/fine 14.9%
     - +0.039 (flow)
     - 0.0
     - +0.087 (fast, flow)
     - 0
     - --
     - --
     - ``r22_release_1_1.rst``
   * - t14
     - 161803f's RTL; r19's scan database, t12 with each macro row side balanced apart
     - routed; core_clk skew 0.777 ns, setup missed; not kept
     - -0.030 (flow)
     - -0.03
     - +0.097 (fast, flow)
     - 0
     - --
     - --
     - ``r22_release_1_1.rst``
   * - r22
     - 161803f, ``make signoff`` in an empty build folder of a clean clone (release 1.1)
     - full ``signoff run``: SIGNOFF PASS (29 checks, the record against r19's included); every own check passes: coarse/fine 14.9%, hover/fine 27.0%, core_clk skew 0.765 ns; ``--record`` wrote ``runs/signoff.csv``; ``signoff run --release``: SIGNOFF PASS (29 checks)
     - +0.039 (sign-off), +0.039 (flow)
     - 0.0
     - +0.087 (fast)
     - 0
     - 0 (kit deck)
     - 40,871 / 709,209
     - ``r22_release_1_1.rst``
   * - r23
     - ``bc09c19`` (RTL and flow of ``161803f``), ``make signoff`` in an empty build folder of a clean clone, ``signoff`` 1.6d
     - full ``signoff run``: SIGNOFF PASS (29 checks, the record against r22's included); every own check passes; ``--release``: SIGNOFF PASS (29 checks); ``--record`` rewrote ``runs/signoff.csv`` unchanged; figures equal r22's
     - +0.039 (sign-off), +0.039 (flow)
     - 0.0
     - +0.087 (fast)
     - 0
     - 0 (kit deck)
     - 40,871 / 709,209
     - ``r23_repeat.rst``
   * - r24
     - ``bc09c19`` with 6 threads in place of 8 (scratch change), ``make finish`` in an empty build folder of a clean clone
     - GDS; every database after the flow's stages equals r23's byte for byte but ``global_route.odb``; no ``signoff run``
     - +0.039 (flow)
     - 0.0
     - +0.087 (fast, flow)
     - 0
     - --
     - 40,871 / 709,209
     - ``r23_repeat.rst``
   * - d1
     - ``1dd6258`` (release 1.2: version ties, spares, seven-load trees), ``make finish`` in the working build
     - GDS; clock report fails skew (1.248 ns)
     - +0.021 (flow)
     - 0.0
     - +0.043 (fast, flow)
     - 0
     - --
     - 42,118
     - ``d1_spares.rst``
   * - r25
     - ``e7b89e7`` (clock leaves at eight), ``make signoff`` in a clean clone
     - stopped in the first routes (spare flop clocks found open); tree stage -0.231, coarse/fine 14.8%
     - --
     - --
     - --
     - --
     - --
     - --
     - ``r26_release_1_2.rst``
   * - r26
     - ``2aa851c`` (spare clocks tied), ``make signoff`` in a clean clone, release run of 1.2
     - GDS and ``signoff run``: slack and clocks fail (pending)
     - -0.027 (sign-off)
     - -0.027
     - +0.054 (fast, flow)
     - 0
     - 0
     - 41,840
     - ``r26_release_1_2.rst``
   * - e1
     - ``8b1afef``, ``make eco ECO=version`` on r26
     - ECO database; 4 nets rerouted
     - -0.027 (as r26)
     - -0.027
     - +0.054 (fast)
     - --
     - 0 (router)
     - 41,840
     - ``e1_version.rst``
   * - e2
     - ``8b1afef``, ``make eco ECO=pen_seen`` on r26
     - patch proved; routing stopped (DRT-1231)
     - --
     - --
     - --
     - --
     - --
     - --
     - ``e2_pen_seen.rst``
   * - t15
     - RTL before the mends, tree stage of a trial build with the reset clear arcs on for its repair
     - tree stage repair; stopped
     - -2.69 (4,457 endpoints, every reset path)
     - --
     - --
     - --
     - --
     - --
     - ``r27_repairs.rst``
   * - r27
     - ``e29ad4e`` (the three mends), ``make handoff`` in a clean clone at ``966e37b``, ``make signoff`` at ``8587aa9``
     - GDS and ``signoff run``: slack open, clocks fail on a stale row; four project checks miss
     - -0.303 (sign-off)
     - -0.420
     - +0.086 (fast, sign-off)
     - 0
     - 0
     - 42,528 / 737,105
     - ``r27_repairs.rst``
   * - t16
     - r27's ``route.odb``, routed timing fix stage on a copy
     - finish
     - -0.034 (flow)
     - -0.034
     - +0.080 (fast, flow)
     - 0
     - 0 (router)
     - --
     - ``r27_repairs.rst``
   * - r28
     - r27's build, ``make signoff`` from ``route_fix`` at ``04b8549``; sign-off repeated at ``a22844d``
     - GDS and ``signoff run``: SIGNOFF PASS (and ``--release``); four project checks miss
     - +0.239 (sign-off)
     - 0
     - +0.080 (fast, sign-off)
     - 0
     - 0
     - 42,572 / 737,806
     - ``r27_repairs.rst``
   * - r29
     - ``67a2480`` (phase-63 mend), ``make signoff`` in a clean clone
     - GDS and ``signoff run``, stopped during DRC: slack fails (``mcu_rec_ready`` and the front-end output gate)
     - -0.325 (sign-off)
     - --
     - --
     - 0
     - not run
     - --
     - ``r29_phase63.rst``
   * - r30
     - ``816041d`` (output registers hold), ``make signoff`` in a clean clone
     - GDS and ``signoff run``: electrical and clocks fail on two slews
     - +0.080 (sign-off)
     - 0
     - +0.092 (fast, sign-off)
     - 0
     - 0
     - --
     - ``r29_phase63.rst``
   * - r31
     - r30's build, ``make signoff`` from ``route_fix`` at ``da809be``
     - GDS and ``signoff run``: SIGNOFF PASS; two project checks miss
     - +0.087 (sign-off)
     - 0
     - +0.079 (fast, sign-off)
     - 0
     - 0
     - 42,710 / 737,467
     - ``r29_phase63.rst``
   * - t17
     - ``816041d``; flow at ``3ca9788`` (gate moves, reset paths in the repair), from r30's spares-stage database
     - global route; stopped in detailed routing
     - -0.737 (tree stage, ordinary paths)
     - -6.99
     - +0.074 (slow, tree stage)
     - --
     - --
     - --
     - ``r32_skew_reset.rst``
   * - t18
     - ``816041d``; late branches, first form, from r30's spares-stage database, 6 threads
     - tree stage
     - -0.737 (tree stage, with the reset paths)
     - -27.46
     - +0.074 (slow, tree stage)
     - --
     - --
     - --
     - ``r32_skew_reset.rst``
   * - t19
     - ``816041d``; late branches with no margin and a moving target, from r30's spares-stage database
     - tree stage; stopped
     - --
     - --
     - --
     - --
     - --
     - --
     - ``r32_skew_reset.rst``
   * - r32a
     - ``816041d``; ``make signoff`` in a clean clone at ``2774d1d``
     - first extracted round; stopped in its skew trim
     - -0.490 (first routed database, ordinary paths)
     - --
     - --
     - 0
     - --
     - --
     - ``r32_skew_reset.rst``
   * - r32
     - ``816041d``; ``make signoff`` in a clean clone at ``7107508``
     - GDS and ``signoff run``: SIGNOFF PASS; one project check misses (reset clear arcs, AXI reset into ``core_clk``)
     - +0.100 (sign-off)
     - 0
     - +0.081 (fast, sign-off)
     - 0
     - 0
     - 42,505 / 737,287
     - ``r32_skew_reset.rst``
   * - t20
     - ``816041d``; routed rounds' first form (leaf slew step, port registers one net up, hold margin 0.12 ns in the timing fix), from r32's ``route_first`` database
     - GDS; ``signoff run --only slack,clocks,electrical``: electrical fails (fanout 9 of 8)
     - +0.039 (sign-off)
     - 0
     - +0.099 (fast, sign-off)
     - 0
     - --
     - --
     - ``r33_port_skew_slew.rst``
   * - t21
     - ``816041d``; t20 with the series rebuffers removed, from r32's ``route_first`` database
     - GDS; ``signoff run --only slack,clocks,electrical``: electrical fails (fanout 9 of 8)
     - +0.066 (sign-off)
     - 0
     - +0.090 (fast, sign-off)
     - 0
     - --
     - --
     - ``r33_port_skew_slew.rst``
   * - t22
     - ``816041d``; buffers grown above late port registers, from r32's ``route_first`` database
     - first extracted round; stopped
     - --
     - --
     - --
     - --
     - --
     - --
     - ``r33_port_skew_slew.rst``
   * - t23
     - ``816041d``; flow at ``88ab95a``, from r32's ``route_first`` database
     - GDS; full ``signoff run`` against r32's record: every check passed but the record (excepted endpoints 10,768, recorded 10,764)
     - +0.115 (sign-off)
     - 0
     - +0.081 (fast, sign-off)
     - 0
     - --
     - --
     - ``r33_port_skew_slew.rst``
   * - r33
     - ``816041d``; ``make signoff`` in a clean clone at ``46e2c87``
     - GDS and ``signoff run``: SIGNOFF PASS; one project check misses (reset clear arcs, AXI reset into ``core_clk``, one endpoint)
     - +0.115 (sign-off)
     - 0
     - +0.081 (fast, sign-off)
     - 0
     - 0
     - 42,495 / 738,381
     - ``r33_port_skew_slew.rst``
