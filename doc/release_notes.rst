emr_demod release notes
=======================

Release 1.2 (not signed off)
----------------------------

Release 1.2 of ``emr_demod`` adds spare cell clusters and a version field
that a metal change can set, and mends four RTL defects found after its
first layout (r26). Its latency and throughput are those of 1.1. Its layout
is r33: ``make signoff`` in an empty build folder of a clean clone at
``46e2c87``. Its ``signoff run`` and ``signoff run --release`` (at
``435ab5e``) end SIGNOFF PASS, and the clock report
meets the ``core_clk`` skew target (0.775 ns), but the reset clear-arc check
misses: the AXI reset's assertion into the register block's error-flag
clock gate by 0.039 ns at the slow corner. So it is not signed off. Release 1.1
stays the signed-off release and stays buildable from ``161803f``.

What changed from 1.1
~~~~~~~~~~~~~~~~~~~~~

* A spares stage after scan places 68 clusters (in r33) on a grid of about 150 um
  (``flow/spares.tcl``), in free sites after the logic's detailed
  placement and before the tree, with every other cell held. Each holds two
  scan flops with reset, a mux, two NAND, two NOR, an AOI, an OAI, an XOR,
  two inverters, a buffer, one or two delay cells, two antenna diodes and
  its own tie cells, 1,502 cells in all. Every later stage checks that each
  spare is still in place, unmoved and of its master.
* The scripts that count flops, chains, clocks and constraints set apart
  the ``spare_*`` pattern alone, and CI runs the constrained and floorplan
  checks on the spares stage with a self-test that plants an unclocked,
  unchained functional flop (review finding S1).
* Reset trees keep one load free under the kit's fanout limit of 8 for a
  spare flop. Clock leaves are built at 8, as in 1.1, after run d1 built
  them at seven and missed the skew target (S2).
* RTL: ID[15:8] comes from ``u_version``, one tie cell a bit, in place of a
  constant folded into the read logic. Its value stays 0x01.
* RTL: the covering assertions hold from a random two-state start. Each is
  qualified by its unit's first reset, and ``make covering-random-start``
  (in CI) runs every bench run at five seeds from random starts.
* RTL: a strobe at phase 63 is judged on the period in which it arrives, so
  a stray strobe at the end of the readout period after an aborted window
  no longer aligns the timer one cycle ahead of the front end.
* RTL: in stop mode and before the first slot after a stop-mode commit,
  every registered strobe aligns the timer and is a commit instant. Before,
  a strobe in a period begun by an aligning strobe was ignored.
* RTL: a strobe in phase 63 of the last idle period before the first slot
  after a stop-mode commit aligns the timer, and the first slot starts at
  the timer's next wrap. Before, the strobe was ignored, and the first
  window started one cycle after it and was aborted at the next strobe.
  The front-end output registers hold in the cycle of such a strobe.
* Specification: the first slot after a stop-mode commit starts at the
  first wrap of the timer after the commit instant, and every aligning
  strobe before it is a commit instant. The design already did both.
* RTL: a register access after an AXI reset is answered while the SB access
  that the reset withdrew ends. Before, it waited for it, up to 331
  ``axi_clk`` cycles against the interface's 24. Only a later SB access,
  or a reload, waits.
* Bench: a case for each of the four defects, run after an old case in
  the same bench run, and a check of the 24-cycle bound on every register
  access. ``make bench-bins6`` runs the bench at BINS = 6. The reference
  model follows the corrected rule for the first slot after a stop-mode
  commit.
* The routed timing fix stage (``flow/route_fix.tcl``) buffers weak
  drivers on the paths that still miss after the repair rounds and the
  drivers of pins over their Liberty slew limit.
* Each repair round on extracted parasitics and the routed timing fix give
  a leaf net with a register clock pin over 0.12 ns of slew at the slow
  corner a driver one size larger, or a clock buffer. Each round brings the
  port registers within 0.25 ns of their clock's mean arrival, and removes
  rebuffer cells whose only load is another buffer.
* ``make reset-arcs`` times the reset assertion through the flops' clear
  arcs into the other clock domain and the SRAM inputs, and runs in ``make
  signoff``.
* The flow's setup repair sees those reset assertion paths and no other
  reset path (``flow/reset_paths.tcl``); hold is repaired with the set and
  clear arcs off.
* Before the tree, a clock gate across a macro row from most of its
  registers moves to them. A gated branch more than 0.1 ns past the tree's
  target sheds tree levels at the tree stage, and each extracted round's
  skew trim does the same for gates still past its band.
* The metal-only ECO stage (``make eco``, ``eco/``) ran on the first layout
  (r26) and is now outside the build. It runs at ``7d97ccd``.

Runs it rests on
~~~~~~~~~~~~~~~~

* d1 (``runs/d1_spares.rst``): the spares with seven-load trees. Its skew
  miss (1.248 ns) sent clock leaves back to eight loads.
* r25 and r26 (``runs/r26_release_1_2.rst``): the first layout of 1.2,
  before the RTL mends, with setup, port-skew and skew misses.
* e1 and e2 (``runs/e1_version.rst``, ``runs/e2_pen_seen.rst``): the trial
  ECOs on r26. e1 re-tied the version field on 4 nets; e2's patch was
  proved but did not route (listed miss).
* r27 and r28 (``runs/r27_repairs.rst``): the layout of the first three
  mends, before and after the routed timing fix, with trials t15 (reset
  arcs in the tree stage's repair) and t16 (the timing fix on a copy of
  r27).
* r29 to r31 (``runs/r29_phase63.rst``): the layout of the phase-63 mend.
  r29 missed setup, r30 missed two slew limits, and r31 is r30's build
  with the extended timing fix stage. r31's ``core_clk`` skew (1.423 ns)
  and core reset into the SRAM inputs (-1.609 ns) were worse than r28's.
* t17 to t19, r32a and r32 (``runs/r32_skew_reset.rst``): the flow's
  mend of those two figures. r32's port skew (0.338 ns) and clock pin
  slew (84 ps) were worse than r31's.
* t20 to t23 and r33 (``runs/r33_port_skew_slew.rst``): the routed
  rounds' port register band, leaf slew step and series rebuffer removal,
  and the layout of release 1.2.

What is open
~~~~~~~~~~~~

The AXI reset's clear arcs into ``core_clk`` at the slow corner
(-0.039 ns, listed in ``signoff/pending``), a used spare flop
outside the scan chains, and the other entries of ``README.md``.

Release 1.1
-----------

Release 1.1 of ``emr_demod`` stands at commit ``161803f``. It brings coarse
search within the specification's 15% of fine-scan standard-cell power by
a short full-rate clock: 14.9% in the release run r22, from 17.5% in 1.0.
r22 is ``make signoff`` in an empty build folder of a clean clone at that
commit. Its full ``signoff run`` ended SIGNOFF PASS (29 checks, the record
included), every project check passed, and ``signoff run --release`` on its
database ended SIGNOFF PASS (29 checks). ``runs/signoff.csv`` was written by ``signoff
run --record`` on the same database. The function, the bench and the
latency are those of 1.0. Later commits change only documents, records and
project checks (``make test-enable``, ``make prove-mutants``); the RTL and
the flow are those of ``161803f``. r23 repeated the release run at
``bc09c19`` and gave r22's figures.

What changed from 1.0
~~~~~~~~~~~~~~~~~~~~~

* ``core_clk`` and ``core_rst_n`` moved from the south-east corner to the
  middle of the south edge, below the gap between RE0 and IM0. The pin map
  in the integration notes follows.
* The ``core_clk`` root gates are set at placement and held through the
  tree stage: those of lane 0, the readout, the spectrum store and the
  records at the clock entry, the SB macro gates 300 um above it, and those
  of the sequencer, register block, ingress, twiddle table and lane 1
  beside the phase counter, at the far end of the one full-rate branch that
  feeds the free-running registers. Each unit's distribution runs below its
  gate.
* The full-rate nets (the entry's fan-out, the free-running branch and the
  whole ``axi_clk`` tree) are rebuilt by hand after the tree is built, from
  ``buf_2`` and ``buf_4`` cells, and ``axi_clk`` is balanced at its port by
  delay cells.
* RTL: each SB macro's clock comes from a gate of its own, open for every
  access and the edge after each read; ``context_deferred`` and
  ``readout_bank`` hang below a gate; the AXI front end's handshake
  registers hang below a gate that is open outside its idle state and when
  a request arrives. 92 covering assertions check in every bench run that
  no register or SRAM is enabled under a closed gate, and ``make
  selftest-covering`` plants a fault against each.
* The tree stage reports each root gate's enable slack and writes a netlist
  with placement parasitics for ``make power-cts``; finish reports the
  enable slacks again. A tree-builder buffer left across a macro row from
  all its sinks moves to their side.
* The skew trim after routing no longer joins a late leaf's registers onto
  a net wider than 250 um. It feeds the leaf's driver from the net above
  its parent instead, which met the clock-pin slew that r19 missed
  (``runs/r22_release_1_1.rst``).
* ``make prove-covering`` proves the sequencer's two covering assertions
  by k-induction over every input sequence, in CI, and its self-test sees
  the proof fail on copies with one enable term deleted.

Why: in 1.0 the full-rate trunk to 19 root gates spread over the die took
0.63 mW of coarse search's 3.58 mW, and three attempts that kept the tree's
structure reached 17.5% at best (``runs/r14_closure.rst``). In r22 the
full-rate clock takes 0.443 mW.

Runs
~~~~

=====  ==========================================================  ==============================
run    what it gave                                                record
=====  ==========================================================  ==============================
t1-11  tree-stage trials: 15.8% to 14.98% on placement estimates   ``runs/r17_short_clock.rst``
r17    stopped at global route (EST-0104); tree stage 14.8%        ``runs/r17_short_clock.rst``
r18    one setup miss (SB_S gate enable), clock slew, RTL read     ``runs/r17_short_clock.rst``
r19    every check but the clock-pin slew and the record;          ``runs/r17_short_clock.rst``
       coarse/fine 14.9%; ``--record`` wrote ``runs/signoff.csv``
r20    stopped at global route (EST-0104)                          ``runs/r17_short_clock.rst``
r21    slew met; ``core_clk`` skew 1.018 ns, capacitance missed    ``runs/r17_short_clock.rst``
t12-4  trials of the skew trim and the macro row sides             ``runs/r22_release_1_1.rst``
r22    release run: SIGNOFF PASS and every project check;          ``runs/r22_release_1_1.rst``
       coarse/fine 14.9%, clock-pin slew 70 ps
r23    release run repeated, ``signoff`` 1.6d: r22's figures       ``runs/r23_repeat.rst``
r24    the flow at six threads: r23's final database               ``runs/r23_repeat.rst``
=====  ==========================================================  ==============================

At six threads (r24) the flow built r23's final database byte for byte.
The placer takes no seed, so the flow's result is fixed by its inputs.

What is open
~~~~~~~~~~~~

* Two surviving mutants over all modules and four in control logic
  (``doc/design_review.rst``). ``make test-enable``, outside the bench,
  catches the one of them that ties ``scan_en`` off in the AXI domain's
  test enable, and ``make prove-mutants`` proves the other five equivalent
  to the RTL. Sign-off's draw runs the bench alone, so its count still
  has all six surviving.
* The bench leaves the bank gate's deferred-context term unexercised
  (review finding Q2), and the covering proof (``make prove-covering``)
  covers it instead.
* Two figures are worse than in 1.0 and within their limits: the
  ``core_clk`` port skew, 0.469 ns of the 0.5 ns allowed (1.0: 0.265 ns),
  and the ``core_clk`` skew, 0.765 ns of its 0.80 ns target (1.0: 0.691 ns).
* With a random two-state start the covering assertions stop a run on the
  first or second ``core_clk`` edge, before the reset has passed its
  synchronizer. The bench starts from unknown values and does not see it.

Release 1.0
-----------

Release 1.0 of ``emr_demod`` stands at commit ``ea4eac7``: the RTL of commit
``1a9ee61`` and the flow of commit ``9b912d3``. Later commits change only
documents and records.

The release run
~~~~~~~~~~~~~~~

r16 is ``make signoff`` in an empty build folder of a clean clone at
``ea4eac7``. It built the block from the committed files alone (synthesis to
GDS, the hand-off views, the top check) and ran the full ``signoff run`` and
every project check:

* ``signoff run signoff/emr_demod.toml``: ``SIGNOFF PASS emr_demod: 29
  passed; not applicable: lock, frozen, rebuilt, levels, faults``, the
  record of r14's figures included.
* ``signoff run signoff/emr_demod.toml --release`` on the same build
  folder (output in a folder of its own): ``SIGNOFF PASS emr_demod: 29
  passed; not applicable: lock, frozen, rebuilt, levels, faults``. The
  clone has no locked limits beside it, so ``lock`` is not applicable
  there; ``signoff lock`` in the project checkout at the same commit
  ended LOCK PASS.
* The checks' self-tests (``make backend-selftests project-selftests
  top-check-selftest selftest-power-split``) on r16's build folder: each
  rejects its planted fault.
* The project's own checks: every one passes except the coarse-search power
  ratio (17.5% against 15%), which stands open in ``signoff/pending`` after
  three recorded attempts. ``make signoff`` therefore ends with
  ``make signoff: failed: project-checks``.

Its figures are in the README's table, its worst paths in
``runs/r16_worst_paths.rst``, its row in ``runs/runs.rst``, and the
recorded figures in ``runs/signoff.csv`` (written by ``signoff run
--record`` on r14's database, which r16 reproduced).

What 1.0 contains
~~~~~~~~~~~~~~~~~

* RTL (``rtl/``) of the demodulator at 8 bins per channel, frozen at
  ``08bbbe5`` and changed since for review findings S7 and S8
  (``doc/design_review.rst``).
* The reference model (``model/``), the bench (``tb/``, twelve runs), and
  the sign-off configuration (``signoff/``) with the locked limits.
* The flow (``flow/``, ``Makefile``) that builds the block from RTL to GDS
  and writes the hand-off views: GDS with fill, LEF abstract, Liberty at the
  slow and fast corners (each from a session with that corner alone), the
  final netlist, SPEF at the maximum and minimum RC corners, and the SDC of
  the ``func`` and ``shift`` modes. None of these is committed; ``make
  views`` rebuilds them.
* The project's own checks (``scripts/``) with their self-tests.
* Documents: the specification, the interface, the review table, the
  integration notes (pin map, clocks, resets, supply and IR-drop share,
  TopMetal2 rule, port budgets, scan, power table, views), and these notes.

What the release rests on
~~~~~~~~~~~~~~~~~~~~~~~~~

=====  ==========================================================  =========================
run    what it gave                                                record
=====  ==========================================================  =========================
r10    full-rate delay buffers above the gates removed (power      ``runs/r10_closure.rst``
       attempt 1)
r12    every sign-off check passes; first SIGNOFF PASS             ``runs/r11_closure.rst``
r14    shared delay chains (power attempt 2), skew trim after      ``runs/r14_closure.rst``
       routing: skew target met; ``--record`` ended SIGNOFF PASS
r15    trunk sizing (power attempt 3), dropped for skew            ``runs/r14_closure.rst``
r16    the release run                                             ``runs/r14_closure.rst``
=====  ==========================================================  =========================

What is open
~~~~~~~~~~~~

* Coarse-search power: 17.5% of fine-scan standard-cell power against the
  specification's 15% (hover search 29.2% against 40%, met). Three
  attempts are recorded (r10, r14, r15). The full-rate clock trunk to the 19
  root gates across the die takes 0.63 mW of coarse search's 3.58 mW, while
  15% would need the whole full-rate clock under about 0.47 mW.
* One mutant survives over all modules (``scan_en`` stuck at 0 in the AXI
  domain's test enable), since no bench run raises ``scan_en``; four
  surviving control-logic mutants change no output
  (``doc/design_review.rst``, Surviving mutants).
* Not run: the flow at another thread count or placement seed; the flow
  pins eight threads, and r16 repeated r14's figures at that count.
