r29 to r31: the layout of the phase-63 mend
===========================================

The sequencer now aligns the timer on a strobe in phase 63 of the last
idle period before the first slot after a stop-mode commit (``67a2480``).
Each run below is ``make signoff SIGNOFF_FLAGS=--record`` in an empty
build folder of a clean clone, on 8 threads.

r29
---

r29 is the clone at ``67a2480``. The flow took 51 minutes to the views
and ended at -0.548 ns. The ``signoff run`` was stopped during DRC, after
every other check had passed but one::

    FAIL  slack   setup/func/slow_1p08V_125C: -0.32526 ns, mcu_rec_ready to
                  u_records.u_output_gate.u_gate/GATE; 40 of 11542 endpoints miss, by 2.247 ns in all

Two groups of paths missed. The ``mcu_rec_ready`` paths into the records
block's output and count gates took 1.5 ns, where r28 took 0.85 ns.
Placement had put the ``o21ai`` that forms ``pop`` 330 um south of the
port, next to the count gate, so the port buffer drove a 0.5 pF net
(0.353 ns of wire and 0.409 ns in the ``o21ai`` at a slew of 0.67 ns).

The second group was the mend's own. The front-end output registers'
gate opens on ``output_next != output_q`` and is clocked at the clock
entry, 2.2 ns ahead of the registers. Masking ``in_slot`` with the
withdrawn slot put the phase decode, the alignment test and the strobe in
front of the 32-bit coil select and the 41-bit compare::

    u_sequencer.phase[0] to u_ingress.u_output_gate.u_gate/GATE   -0.188 ns

Fix: the ``fe_`` next values are the slot's own again, and the sequencer
gives ``fe_hold`` to the ingress, which closes the output gate in that
cycle (``816041d``). The registers keep the idle values that they hold in
phase 63 of an idle period. The ``mcu_rec_ready`` placement was left to
the next run.

r30
---

r30 is the clone at ``816041d``. The flow took 60 minutes and ended at
+0.080 ns. Setup (+0.080 ns, on the AXI address into the register block's
read data) and hold passed at sign-off, as did DRC, LVS and 24 other
checks, and no ``mcu_rec_ready`` path was among the worst. Two checks failed
on slews that the flow does not look at::

    FAIL  electrical  slew/func/slow_1p08V_125C: 1 pins over; worst u_sb_s.u_macro/A_WEN 0.8911 ns (at most 0.5952)
    FAIL  clocks      slew/func/typ_1p20V_25C: 253.11 ps (at most 150),
                      u_records.g_channel[5].summary[33]$_DFF_PN0_/CLK; 2 of 5370 pins over

SB_S's write enable hung behind ``wire16579``, a ``buf_1`` that
placement's wire repair had put on a 400 um net. The two records flops
had their own split buffer after the tree. The route stage's skew trim
removed it as a late leaf's driver and left them on the long leaf net of
the ``buf_8`` above them, at 0.33 ns of slew at the slow corner. The flow
times the slow and fast corners only, while sign-off holds register
clock pins to 150 ps at the typical corner.

The clock report read a ``core_clk`` skew of 1.391 ns (r28: 0.847). The
latest registers are the register block's SB write data and address, at
3.69 to 3.81 ns, behind the SB gate, and the earliest are the store's
``base_valid`` bits at 2.42 ns.

Fix: the routed timing fix stage (``da809be``) now also buffers the
driver of every pin over its Liberty slew limit at the slow corner, and
puts a clock buffer at the centre of any register clock pins of one net
that are over 0.19 ns at the slow corner::

    u_records.g_channel\[5\].summary\[33\]$_DFF_PN0_/CLK slew 0.327  clock_slew_buffer_0
    u_records.g_channel\[5\].summary\[41\]$_DFF_PN0_/CLK slew 0.324  clock_slew_buffer_0
    u_registers.sb_address\[0\]$_DFF_PN0_/CLK          slew 0.199  clock_slew_buffer_1
    u_registers.sb_address\[1\]$_DFF_PN0_/CLK          slew 0.199  clock_slew_buffer_1
    wire16579/X                              slew 0.884  timing_buffer_3

r31
---

r31 is r30's build with ``make signoff`` restarted from ``route_fix`` at
``da809be``. The stage routed 328 nets again, and the flow ended at
+0.087 ns of setup and +0.079 ns of hold at the fast corner.

The ``signoff run`` with ``--record`` passed every check::

    SIGNOFF PASS emr_demod: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

``signoff run --release`` on the same build at ``0e7f7ea`` also ended
SIGNOFF PASS (29 passed, the record among them).

The project checks found two misses, both in ``signoff/pending``::

    core_clk  slow       5277    2.419    2.764    3.842    1.423
    core reset into SRAM inputs  setup       524    -1.609
    AXI reset into core_clk      setup       327    -1.247

The clock buffer on ``sb_address[1:0]`` made the two latest registers
0.032 ns later, so the skew rose from r30's 1.391 ns. Coarse search came
to 15.0% of fine-scan standard-cell power, at the limit, and the
test-enable tree passed, since no wire buffer sits on the AXI gates' test
enable in this placement. Hold cells on SRAM inputs, gated flops,
TopMetal2, utilization, the top check, scan shift, the four-state reset
check, the power split, the covering proof, the test-enable check, the
mutant proofs and the covering assertions from random starts passed.

==========================================  ==========  ==========  ==========  ==========
figure                                      r28         r29         r30         r31
==========================================  ==========  ==========  ==========  ==========
setup, slow corner, sign-off (ns)           +0.239      -0.325      +0.080      +0.087
hold, fast corner, sign-off (ns)            +0.080      --          +0.092      +0.079
port skew, ``core_clk``, sign-off (ns)      0.368       --          0.337       0.336
register clock pin slew, typical (ps)       --          --          253         78
``core_clk`` skew, clock report (ns)        0.847       --          1.391       1.423
reset arcs, worst setup, slow (ns)          -1.864      --          -1.614      -1.609
coarse / fine, final                        15.1%       --          --          15.0%
placed cells                                42,572      --          --          42,710
==========================================  ==========  ==========  ==========  ==========

Not checked
-----------

r29's DRC did not run, and the project checks ran on r30 only as far as
the reset clear arcs, since both builds were replaced. The
``mcu_rec_ready`` paths of r29 met in r30 by placement alone; no stage
of the flow keeps the ``pop`` logic near its port. No trial ECO ran on
r31.
