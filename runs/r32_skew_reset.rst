r32: core_clk skew and the reset assertion paths
================================================

The layout of the phase-63 mend, r31, left two listed misses worse than
before the mend: the ``core_clk`` skew and the core reset's clear arcs into
the SRAM inputs. Both follow placement, which the flow builds anew for each
layout, so the mend is in the flow. r32 is ``make signoff
SIGNOFF_FLAGS=--record`` in an empty build folder of a clean clone at
``7107508``, on 8 threads. The RTL is that of r30 and r31 (``816041d``).

Before the mend
---------------

r31's clock report and ``make reset-arcs`` (slow corner)::

    core_clk  slow       5277    2.419    2.764    3.842    1.423
    core reset into SRAM inputs  setup       524    -1.609
    AXI reset into core_clk      setup       327    -1.247

===========================================  ==========  ==========
figure (slow corner)                         r28         r31
===========================================  ==========  ==========
``core_clk`` skew (ns)                       0.847       1.423
core reset into the SRAM inputs, setup (ns)  -1.209      -1.609
AXI reset into ``core_clk``, setup (ns)      -1.864      -1.247
===========================================  ==========  ==========

Causes
------

Skew. 5,236 of r31's 5,277 ``core_clk`` registers arrived within 2.42 to
3.10 ns. The other 41 were the register block's SB address, write data
and strobes, at 3.47 to 3.84 ns. Their gate, ``u_registers.u_sb_gate``,
stood north of SB_S at (1768, 894) um, where its enable logic had pulled it;
39 of its 47 registers lay south of the macro row around (1359, 695). The
clock ran from the register block's root gate at the phase counter through
three levels of that gate's tree to the SB gate, and then through seven
more buffer levels (the gate's drive, two tree levels, a side buffer, two
more tree levels and a split) back across the row. The balance below the
gates adds delay to early branches only, and the skew trim of the repair
rounds brings back leaf nets within 0.35 ns of the median, so nothing in
the flow could bring this branch back.

Reset paths. The reset assertion runs from each synchronizer's second flop
through 1.5 to 2.2 ns of reset tree and a flop's clear arc, and then along
the flop's ordinary paths. The flow's repair never saw these paths, so the
logic after the clear arc was built for the ordinary paths' slack: on r31
a ``dlygate4sd3_1`` hold cell (0.72 ns) and a ``buf_1`` rebuffer (0.80 ns)
stood between ``u_registers.sb_macro`` and SB_S's ``A_MEN``.

Mend
----

* Before the tree, a clock gate that stands across a macro row from the
  largest group of its registers moves to the middle of that group
  (``move_gates_across_rows``, ``cts_gate_moves.txt``). On this placement it
  moves four gates, the SB gate among them.
* After the balance below the gates, a gate whose registers' mean arrival
  lies more than 0.1 ns past the target sheds levels until its mean
  reaches the target (``shorten_late_branches``, ``cts_late_branches.txt``).
  Each extracted round's skew trim does the same, three steps at most, for
  gates whose registers' mean still lies past its band.
* The setup repair at the tree stage, at global route, in both extracted
  rounds and in the routed timing fix sees the reset assertion through the
  set and clear arcs into the SRAM inputs and into the other clock
  (``flow/reset_paths.tcl``). With the arcs on, the paths into the domain's
  own registers and clock gates, into the outputs and from the inputs are
  false paths for the repair alone; the sign-off constraints are unchanged.
  Hold is repaired with the arcs off. Each stage writes the reset paths
  after its repair (``*_reset_arcs_repaired.txt``).

Trials
------

Each trial restarted from a copy of r30's spares-stage database, which a
clean clone of the mend's commits rebuilds byte for byte (r32's
``spares.odb`` compares equal with r30's).

t17, gate moves and the reset paths in the repair (``3ca9788``). At the
tree stage the repair took the reset paths into the SRAM inputs from -1.582
to +0.024 ns and those into ``core_clk`` from -1.473 to -0.879 ns
(placement estimates). Moving the SB gate beside its registers left their
arrival nearly where it was (3.12 against 3.14 ns at the tree stage),
since the clock now ran to them through the same levels. The ordinary
paths ended the tree stage at -0.737 ns (r30: -0.525). Its global-route
stage took 18 minutes (r30: 7), most of it in the setup repair of some
1,000 endpoints. The trial was stopped during its first detailed route,
in favour of t19.

t18, late branches, first form (tree stage only, 6 threads): a gate more
than 0.1 ns past the target shed levels until it was within 0.1 ns of it.
One step (the SB gate's clock pin up past one buffer) took the latest
``core_clk`` register from 3.321 to 3.135 ns on placement estimates.

t19, late branches with no margin and the target taken afresh each round:
25 steps on 24 gates, most of them on branches that the balance had
brought to the target with delay cells, while the target fell from 2.861
to 2.837 ns. It was stopped after its tree stage. The target and the late
gates are now set in the first round, with the 0.1 ns margin, and each late
gate sheds levels until its mean reaches the target: two steps, both on
the SB gate (3.121 to 2.935 to under 2.861 ns).

r32a, the first attempt at r32 (``2774d1d``): the reset exceptions named
whole clocks in ``-from``, so every tag of a clock carried their state, and each clock
arrival that the flow asks for printed it with its 20,000 pins. The first
extracted round spent over 20 minutes in its skew trim and was stopped.
Up to its first routed database it is the same as r32 (the same tree stage
and global-route figures): on that database's extraction the ordinary paths read -0.490 ns and the reset paths +0.417 ns
(SRAM inputs), -0.100 ns (into ``core_clk``) and +0.514 ns (into
``axi_clk``). The exceptions now start at the synchronizers' clock pins
(``7107508``); on the same database they leave the same paths with the
same slacks, and a full clock arrival query takes 1.9 s.

r32
---

The flow's stages took 93 minutes to the views on 8 threads (r30: 60):
the global-route stage took 33 minutes, 14 more than r30's, most of it in
the setup repair of 1,008 endpoints, reset paths among them.

Tree stage: four gates moved across a macro row, and the SB gate shed two
levels (3.121 to 2.935 ns, then under the 2.861 ns target). The reset paths
after each stage's repair (flow's view, slow corner)::

    stage            SRAM inputs  into core_clk  into axi_clk  ordinary paths
    tree              +0.123        -0.805        +0.142        -0.270
    global route      -0.119        -0.698        +0.072        -0.864
    first round       +0.421        -0.450        +1.308        -0.480
    second round      +0.394        -0.292        +1.366        +0.075
    routed fix        +0.451        -0.213        +1.319        +0.100

The skew trim of the first extracted round removed three leaf drivers and
moved two up, that of the second removed three balance cells, and neither
took a step on a gate; before each trim ``core_clk`` lay within 2.51 to
3.21 and 2.51 to 3.25 ns. The routed timing fix buffered eight weak drivers and routed
283 nets again.

``signoff run`` with ``--record`` ended::

    SIGNOFF PASS emr_demod: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Setup +0.100 ns at the slow corner, hold +0.081 ns at the fast corner,
``core_clk`` port skew 0.338 ns, register clock pin slew 84 ps at the
typical corner, IR drop 0.073%. ``signoff run --release`` on the same build,
with the clone at ``f0649b0`` (documents and records only), also ended
SIGNOFF PASS (29 checks, the record among them).

The project checks::

    core_clk  slow       5277    2.478    2.821    3.171    0.693
    axi_clk   slow         93    2.766    2.859    2.954    0.189
    core reset into axi_clk      setup        43     1.353
    core reset into SRAM inputs  setup       524     0.441
    AXI reset into core_clk      setup       327    -0.202
    MISS AXI reset into core_clk, setup: -0.202 ns through u_axi.axi_address[10]$_DFF_PN0_/RESET_B
         to u_registers.core_rdata[19]$_DFF_PN0_/D

    coarse / fine    14.8%  (at most 15%)  met
    hover  / fine    27.0%  (at most 40%)  met

The reset clear-arc check misses on 13 endpoints into the register block,
all through the clear of ``u_axi.axi_address[10]``; it is listed in
``signoff/pending``. The worst path runs from ``u_reset_axi.stage[1]``
(clocked at 2.90 ns) through 1.30 ns of mux and reset tree, the clear arc,
and two ``dlygate4sd3_1`` hold cells (0.68 and 0.65 ns) that the hold
repair put on the ``axi_clk`` to ``core_clk`` crossing, into
``core_rdata[19]``. The fast corner is met in every group; its worst hold
figures are 0.739 ns (core reset into the SRAM inputs, r31: 0.696) and
0.667 ns (AXI reset into ``core_clk``, r31: 0.807).

The other project checks passed: hold cells on SRAM inputs (174 of a
budget of 524), gated flops (99.8%), TopMetal2, utilization (65.0%), the
test-enable tree (no test enable outside the built tree), the top check,
scan shift, the four-state reset check, the power ratios and their split,
the covering proof, the test-enable check (132 of 132 gates), the mutant
proofs and the covering assertions from random starts (60 of 60 runs).
The flow's report of free loads: every one of the 785 reset leaf nets
keeps a free load, and 17 of 1,359 clock leaves hold eight loads; the
corner cluster ``spare_00_00`` still has no clock leaf with a free load
within 150 um.

==========================================  ==========  ==========
figure                                      r31         r32
==========================================  ==========  ==========
setup, slow corner, sign-off (ns)           +0.087      +0.100
hold, fast corner, sign-off (ns)            +0.079      +0.081
port skew, ``core_clk``, sign-off (ns)      0.336       0.338
register clock pin slew, typical (ps)       78          84
IR drop, worst rail                         0.08%       0.073%
``core_clk`` skew, clock report (ns)        1.423       0.693
core reset into SRAM inputs, setup (ns)     -1.609      +0.441
AXI reset into ``core_clk``, setup (ns)     -1.247      -0.202
coarse / fine, final                        15.0%       14.8%
hover / fine, final                         27.0%       27.0%
latency (cycles)                            136         136
placed cells                                42,710      42,505
cell area (um2)                             737,467     737,287
==========================================  ==========  ==========

Two figures are worse than r31's, both within their limits: the
``core_clk`` port skew by 0.002 ns and the register clock pin slew by
6 ps.

Not checked
-----------

No trial ECO ran on r32.
The scripts of the metal-only ECO stage and its trials stay outside the
build and run at ``7d97ccd``.
