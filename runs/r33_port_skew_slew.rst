r33: port skew, clock pin slew and the AXI reset paths
======================================================

r32 met the ``core_clk`` skew target and the core reset's clear arcs into
the SRAM inputs, but two of its sign-off figures came out worse than r31's,
within their limits: the ``core_clk`` port skew (0.338 ns against 0.336)
and the register clock pin slew at the typical corner (84 ps against 78).
The AXI reset's clear arcs into ``core_clk`` still missed setup by 0.202 ns.
The mend is in the flow's repair rounds after routing. r33 is ``make
signoff SIGNOFF_FLAGS=--record`` in an empty build folder of a clean clone
at ``46e2c87``, on 8 threads. The RTL is that of r30 to r32 (``816041d``).

Causes
------

All three arise after the tree stage, where the flow did not look again.

Port skew. The tree stage holds every port register within 0.3 ns of its
clock's mean over the port registers, on placement estimates (r32: 0.132 ns
at most). On r32's routed wires ``u_readout.frame_measured[12]`` arrived
0.43 ns after the mean in the flow's view (3.157 ns against 2.727; 0.338
ns at sign-off), behind a ``buf_4`` that drove eight loads with a slew of
0.184 ns at the end of a 353 um net, and ``u_registers.reload_held`` 0.38
ns after it, behind a ``dlygate4sd3_1`` balance cell and a ``buf_2``. No
repair round moved port registers.

Clock pin slew. Three registers of ``u_readout.g_lane[0]`` hung on a leaf
net that a ``buf_4`` drove across 140 x 136 um: 0.139 ns at the slow
corner, 84 ps at the typical one. The routed timing fix buffered only pins
over 0.19 ns at the slow corner.

AXI reset. The assertion from ``u_reset_axi.stage[1]`` ran through the
test-mode mux, then five ``buf_16`` in a row (a ``wire`` buffer and four
``rebuffer`` cells, 0.6 ns in all) to the reset leaf of
``u_axi.axi_address[10]``. 102 rebuffer cells on r32 drove a single other
buffer and nothing else, most of them on the reset trees: the setup repair
at the tree and global-route stages strings them while it works on the
reset paths, and they isolate no load.

Mend (``88ab95a``)
------------------

* In each repair round on extracted parasitics and in the routed timing
  fix, a leaf net with a register clock pin over 0.12 ns at the slow corner
  gets its buffer one size larger, or a ``buf_8`` at the pins' centre where
  the driver is a ``buf_16`` or no buffer (``strengthen_clock_leaves``,
  ``*_leaf_slew.txt``, ``route_fix_clock_buffers.txt``).
* Each round brings the port registers within 0.25 ns of their clock's
  mean (``tune_port_registers``, ``*_port_registers.txt``). A late one
  moves up one net where that net lies nearer the mean, a buffer drives it,
  it keeps a free load and its own net keeps another load; otherwise a
  delay cell above it takes the next shorter variant, or else a buffer
  whose input a buffer drives takes the next size up.
* Before each routed repair, every rebuffer cell whose only load is another
  buffer goes, and the net that it joined is routed again
  (``remove_series_rebuffers``, ``*_rebuffers.txt``).

Trials
------

Each trial ran the stages from ``route_extract`` to ``finish`` on a copy of
r32's ``route_first`` database and its parasitics. The flow is the same as
r32's up to that database, and a clean clone at ``46e2c87`` rebuilds it.
Each was read with the clock report, ``make reset-arcs`` and ``signoff run
--only slack,clocks,electrical``.

t20, the first form: the leaf slew step, the port registers moved one net
up with no other condition, and the routed timing fix's hold repaired to
0.12 ns. ``frame_measured[12]`` moved onto a net that held eight loads, and
electrical failed on the fanout limit (9 of 8). ``reload_held`` moved onto
the delay cell's net, whose slew then drew a clock buffer, which the next
round's port step undid, leaving the buffer without a load; the timing
fix's clock buffer then put it 0.45 ns after the mean at sign-off. The 0.12
ns hold margin added 636 hold cells (r32: 18) and took setup to +0.039 ns.
Sign-off: clock pin slew 71.9 ps, port skew 0.450 ns, hold +0.099 ns.

t21, t20 with the series rebuffers removed: 102 went in the first round.
``make reset-arcs``: AXI reset into ``core_clk`` -0.009 ns (t20: -0.297),
core reset into the SRAM inputs +0.136 ns (t20: +0.402). The resizer's
``remove_buffers`` stopped with GRT-0703 during the incremental global
route, so the cells are removed in the database. Sign-off: setup +0.066,
hold +0.090, port skew 0.439 ns, clock pin slew 71.1 ps, electrical failed
as in t20.

t22, a late register whose net above could not be taken had the buffer
above it grow: behind the delay cell, ``reload_held``'s ``buf_2`` grew to a
``buf_16`` over three steps and the register arrived later each time (0.405
to 0.477 ns after the mean), since the larger input loaded the delay cell.
Stopped in its first round.

t23, the committed flow (``88ab95a``, hold margin 0.1 ns as before):
the first round grew three leaf ``buf_4`` cells to ``buf_8``, removed 102
series rebuffers, shortened ``reload_held``'s balance cell from
``dlygate4sd3_1`` to ``dlygate4sd2_1`` and grew the ``buf_4`` above
``frame_measured[12]`` to a ``buf_16`` in two steps; the port registers
then lay within 0.248 ns of their mean in the flow's view. The second round
and the timing fix found no slow leaf, no port register outside the band
and no series rebuffer. Sign-off: setup +0.115 ns, hold +0.081 ns, port
skew 0.329 ns, clock pin slew 68.0 ps, electrical passed; ``make
reset-arcs``: AXI reset into ``core_clk`` -0.039 ns, core reset into the
SRAM inputs +0.127 ns; clock report ``core_clk`` skew 0.775 ns. A full
``signoff run`` on t23, against r32's record, passed every check but the
record: the exceptions covered 10,768 endpoints where r32's record holds
10,764. The power ratios on t23's final netlist: coarse / fine 14.8%,
hover / fine 26.9%.

A weakness that t23 showed: the flow's band counts from the mean over the
port registers (2.732 ns in t23's second round), sign-off's port skew from
the mean over all of the clock's registers (2.831 ns, the clock report's
mean). t23's worst port register at sign-off, the early
``u_records.g_channel[2].summary[44]`` (2.502 ns), lay inside the flow's
band and 0.329 ns from sign-off's mean. The flow is unchanged for r33.

r33
---

The flow's stages rebuilt r32's databases byte for byte up to
``route_first`` (``route_first.odb`` compares equal), and the first
round's reports equal t23's, so r33's routed rounds are t23's.

Stage times on 8 threads: the first extracted round took 15 minutes, the
second 19 and the routed timing fix 11 (r32: 14, 14 and 10). The first
round removed 102 series rebuffers, grew three leaf ``buf_4`` cells, and
moved the two late port registers as in t23; the hold repair of the three
rounds added 782, 155 and 40 hold cells (r32: 785, 94 and 18). The routed
timing fix buffered 19 weak drivers (r32: 8) and found no register clock
pin over 0.12 ns.

``signoff run`` with ``--record`` ended::

    SIGNOFF PASS emr_demod: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Setup +0.115 ns at the slow corner, hold +0.081 ns at the fast corner,
``core_clk`` port skew 0.329 ns (earliest port register
``u_records.g_channel[2].summary[44]``), register clock pin slew 68.0 ps
at the typical corner (``u_readout.g_lane[0].round_write``), IR drop
0.072%. The exceptions are the SDC's five, unchanged; they cover 10,768
endpoints of 33,931 (r32: 10,764 of 33,929). Which four endpoints are new
was not traced; the record now holds r33's counts. ``signoff run --release`` on the
same build, with the clone at ``435ab5e`` (documents and records only),
also ended SIGNOFF PASS (29 checks, the record among them).

The project checks::

    core_clk  slow       5277    2.492    2.831    3.267    0.775
    axi_clk   slow         93    2.712    2.815    2.913    0.201
    core reset into axi_clk      setup        43     1.339
    core reset into SRAM inputs  setup       524     0.127
    AXI reset into core_clk      setup       327    -0.039
    MISS AXI reset into core_clk, setup: -0.039 ns through u_axi.axi_address[3]$_DFF_PN0_/RESET_B
         to u_registers.u_errors_gate.u_gate/GATE

    coarse / fine    14.8%  (at most 15%)  met
    hover  / fine    26.9%  (at most 40%)  met

The reset clear-arc check misses on one endpoint: the clear of
``u_axi.axi_address[3]`` into the enable of ``u_registers.u_errors_gate``,
-0.039 ns. The path runs from ``u_reset_axi.stage[1]`` (clocked at 2.85
ns) through the test-mode mux and two levels of the AXI reset tree (0.97
ns to the clear pin, against 1.30 ns on r32), the clear arc, and a
``dlygate4sd3_1`` hold cell (0.68 ns) that the hold repair put on the
``axi_clk`` to ``core_clk`` crossing. It is listed in ``signoff/pending``.
The core reset into the SRAM inputs keeps +0.127 ns (r32: +0.441): with
the series rebuffers gone, more of the core reset tree's loads share
fewer drivers.

The fast corner is met in every group; its worst hold figures are 0.730
ns (core reset into the SRAM inputs) and 0.638 ns (AXI reset into
``core_clk``). The other project checks passed: hold cells on SRAM inputs
(175 of a budget of 524), gated flops (99.8%), TopMetal2, utilization
(65.1%), the test-enable tree, the top check, scan shift, the four-state
reset check, the power ratios and their split, the covering proof, the
test-enable check (132 of 132 gates), the mutant proofs and the covering
assertions from random starts. ``make signoff`` therefore ends with
``failed: backend-checks``, for the reset clear-arc check alone. The
flow's report of free loads is r32's: every one of the 785 reset leaf nets
keeps a free load, 17 of 1,359 clock leaves hold eight loads, and the
corner cluster ``spare_00_00`` has no clock leaf with a free load within
150 um.

==========================================  ==========  ==========  ==========
figure                                      r31         r32         r33
==========================================  ==========  ==========  ==========
setup, slow corner, sign-off (ns)           +0.087      +0.100      +0.115
hold, fast corner, sign-off (ns)            +0.079      +0.081      +0.081
port skew, ``core_clk``, sign-off (ns)      0.336       0.338       0.329
register clock pin slew, typical (ps)       78          84          68
IR drop, worst rail                         0.08%       0.073%      0.072%
``core_clk`` skew, clock report (ns)        1.423       0.693       0.775
core reset into SRAM inputs, setup (ns)     -1.609      +0.441      +0.127
AXI reset into ``core_clk``, setup (ns)     -1.247      -0.202      -0.039
coarse / fine, final                        15.0%       14.8%       14.8%
hover / fine, final                         27.0%       27.0%       26.9%
latency (cycles)                            136         136         136
placed cells                                42,710      42,505      42,495
cell area (um2)                             737,467     737,287     738,381
==========================================  ==========  ==========  ==========

No figure of r33 is worse than r31's. Against r32, the ``core_clk`` skew
(0.775 ns, within the 0.80 target) and the core reset's margin into the
SRAM inputs are smaller.

Not checked
-----------

No trial ECO ran on r33. The scripts of the metal-only ECO stage and its
trials stay outside the build and run at ``7d97ccd``. The flow's
port-register band still counts from the port registers' own mean, not
from sign-off's mean over all registers (see t23 above).
