r22: the clock-pin slew and release 1.1
========================================

Release 1.1 rests on r22, ``make signoff`` in an empty build folder of a
clean clone at ``161803f``. Its flow is r19's (``runs/r17_short_clock.rst``)
with one change to the skew trim after routing. Trials t12 to t14 ran
before it in build folders of their own, on r19's scan database.

Cause
-----

r19 passed every check of ``signoff run`` but the clock-pin slew, 226 ps
against 150 ps at the typical corner on six lane 0 product registers. Its
tree stage had grouped twelve of those registers as the side below the
south macro row, though they stood beside the row's two ends (x of 238 and
1,825 um, y under 160 um), and the tree builder gave six of them one leaf
net 1.6 mm wide::

    clknet_1_1_1_side_u_lane0_u_product_gate_u_gate_0     6 loads over 1587.4 um,   4 buffers

The fan-out split mended that net with four ``buf_4``, which made its
registers 0.18 to 0.21 ns late on the extracted wires. The first repair
round's skew trim then took each of the four buffers out and joined their
registers back on the wide net::

    late  clock_split_clknet_1_1_1_side_u_lane0_u_product_gate_u_gate_0_0_3_net moved up past clock_split_clknet_1_1_1_side_u_lane0_u_product_gate_u_gate_0_0_3 (0.207 ns, 3 registers)

r20 and r21 split such nets before the branch balance and kept the trim
from any wide join. They met the slew but left the ``core_clk`` skew at
1.018 ns, and were taken back.

Change
------

The trim still saves a late leaf one cell's delay, but where joining its
registers to the net above would give a net wider than 250 um (driver
included), the leaf's driver takes its clock from the net above its
parent instead. The registers keep their short net, and the parent's delay
goes, as the join took off the leaf driver's. A parent left without loads
is removed. On r19's first routes the first round moved ten leaf drivers
up so and removed eleven, where r19 removed fifteen.

Trials
------

=====  =====================================================  =========  =========  ========  ==========
trial  change                                                 core_clk   axi_clk    setup     clock-pin
                                                              skew (ns)  skew (ns)  (ns)      slew (ps)
=====  =====================================================  =========  =========  ========  ==========
r19    release candidate before the change                    0.799      0.393      +0.026    226
t12    sides by the nearer row edge, trim change; from scan   1.07       --         --        --
       (trim's own figure after its second round)
t13    trim change only, on r19's tree stage and routes       0.765      0.392      +0.039    70
t14    t12 with each side balanced apart; from scan           0.777      0.323      -0.030    --
=====  =====================================================  =========  =========  ========  ==========

Skew is the clock report's spread of register arrivals at the slow corner
on the final extracted parasitics; setup is the flow's final report, and the
slew is ``signoff run --only clocks,slack,electrical`` (t13 alone).

* t12 counted a register within a macro row's height with the nearer side
  of the row, so that the corners beside the south row joined the side
  above it. The four registers left below the row's middle height in the
  south-east corner then got a side buffer of their own, and its shallow
  tree put them 0.58 ns ahead of the median (2.215 ns against 2.794 ns at
  the slow corner), which the trim could not lift. t12's figures after the
  trim were not read, and its build folder was removed.
* t14 balanced each side's tree on its own as well. Its skew met the target
  but setup missed by 0.030 ns at the slow corner, so the change to the
  sides was not kept.
* t13 met the slew with the skew 0.034 ns lower than r19's, and coarse
  search took 14.9% of fine scan (hover 27.0%), as in r19. r22 carries its
  flow.

Release run r22
---------------

r22 ended ``make signoff`` with SIGNOFF PASS (29 checks passed, the record
against r19's figures included; lock, frozen, rebuilt, levels and faults not
applicable) and every project check passing. Its tree stage, first routes
and both repair rounds are those of t13: the first routes' parasitics equal
r19's, and the trim reports equal t13's. ``signoff run --record`` on r22's
database wrote ``runs/signoff.csv`` (SIGNOFF PASS, 28 passed), and
``signoff run --release`` then ran on the same database and ended SIGNOFF
PASS (29 checks). The clones stood apart from the locked limits, so the
lock check was not applicable in these three runs; ``signoff lock`` passes
in the project's checkout at the same commit.

The table compares r22 with r14, whose flow release 1.0 (r16) carries, and
with r19. Sign-off figures come from each run's own ``signoff run``, the
rest from the project's checks on the same database; power is at the
typical corner on the final netlist with its extracted parasitics.

==========================================  ==============  ==============  ==============
figure                                      r14 (1.0)       r19             r22 (1.1)
==========================================  ==============  ==============  ==============
coarse / fine standard cells (own)          17.5%           14.9%           14.9%
hover / fine (own)                          29.2%           26.9%           27.0%
full-rate clock in coarse search            1.07 mW         0.442 mW        0.443 mW
setup, slow corner                          +0.054 ns       +0.026 ns       +0.039 ns
setup, typical / fast corner                +1.343/+2.048   +1.448/+2.115   +1.447/+2.114
hold (fast)                                 +0.069 ns       +0.085 ns       +0.087 ns
worst root gate enable, slow (flow)         --              +0.030 ns       +0.039 ns
port skew, slow (core_clk / axi_clk)        0.265 ns        0.296 / 0.306   0.469 / 0.306
clock-pin slew, typical                     72 ps           226 ps          70 ps
clock skew core_clk / axi_clk (own)         0.691 / 0.160   0.799 / 0.393   0.765 / 0.392
fine-scan power (sign-off)                  55.0 mW         54.1 mW         54.1 mW
hold cells on SRAM inputs (own)             218             206             206
placed cells                                40,540          40,855          40,871
IR drop, worst rail                         0.122%          0.087%          0.079%
==========================================  ==============  ==============  ==============

Two figures are worse than in 1.0 and stay within their limits. The
``core_clk`` port skew rose to 0.469 ns of the 0.5 ns allowed: its latest
port register is ``u_lane0.partial_sum_im[21]`` at 3.296 ns against a mean
of 2.828 ns, one of the lane 0 product registers beside the south-east end
of the south macro row.
The ``core_clk`` skew rose to 0.765 ns of the 0.80 ns target, since the
entry's short full-rate clock leaves the gated branches of different
depths to the branch balance.

The self-tests of the checks ran on r22's build (``make -k
backend-selftests selftest-covering top-check-selftest project-selftests``),
and each rejected its planted faults, the 92 of ``selftest-covering`` and
the two of the covering proof included.

What was not checked
--------------------

* t12 and t14 had no ``signoff run``; t13 had only its clocks, slack and
  electrical checks, its clock report and its power ratios.
* The flow was run at eight threads only, with the placer's default seed.
