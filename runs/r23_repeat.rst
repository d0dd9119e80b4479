r23 and r24: the release run repeated, and at six threads
=========================================================

Release 1.1 rests on r22 (``runs/r22_release_1_1.rst``). We repeated it
on a new machine with ``signoff`` 1.6d, and ran the flow a second time at
another thread count, which no earlier run had tried.

* r23 is ``make signoff`` in an empty build folder of a clean clone at
  ``bc09c19``, whose RTL and flow are those of ``161803f``, with 8 threads
  as committed.
* r24 is ``make finish`` in an empty build folder of another clean clone at
  ``bc09c19``, with ``set_thread_count 6`` in ``flow/setup.tcl`` in place of
  8. The change stayed in the scratch clone and was not committed.

Both ran side by side, from 20:37 to 22:14 for r24's GDS and to 22:44
for r23's last project check.

Results
-------

r23 ended ``signoff run`` with SIGNOFF PASS (29 checks passed, the record
against r22's ``runs/signoff.csv`` included; lock, frozen, rebuilt, levels
and faults not applicable) and every project check of ``make signoff``
passing::

    SIGNOFF PASS emr_demod: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    coarse / fine    14.9%  (at most 15%)  met
    hover  / fine    27.0%  (at most 40%)  met
    TEST ENABLE PASS, 132 of 132 gates open with scan_en high: 129 core_clk, 3 axi_clk

``signoff run --release`` on r23's database ended SIGNOFF PASS (29
checks), and ``signoff run --record`` on it ended SIGNOFF PASS (28 checks)
and wrote a ``runs/signoff.csv`` equal to r22's, byte for byte.

==============================================  =========  =========
figure (sign-off unless named)                  r22        r23
==============================================  =========  =========
setup, slow corner, ``func`` (ns)               +0.039     +0.039
setup, typical / fast corner (ns)               +1.447 /   +1.447 /
                                                +2.114     +2.114
hold, fast corner (ns)                          +0.087     +0.087
clock-pin slew, typical corner (ps)             70         70
port skew, ``core_clk`` (ns)                    0.469      0.469
``core_clk`` skew, clock report (ns)            0.765      0.765
power, fine-scan workload (mW)                  54.1       54.1
static IR drop (% of VDD)                       0.079      0.079
placed cells                                    40,871     40,871
coarse / fine, hover / fine (own check)         14.9%,     14.9%,
                                                27.0%      27.0%
hold cells on SRAM inputs (own check)           206        206
lines / branches covered                        99.2% /    99.2% /
                                                96.3%      96.3%
mutants caught, all / control                   28 of 30,  28 of 30,
                                                16 of 20   16 of 20
==============================================  =========  =========

r24's databases equal r23's byte for byte at every stage after which the
flow keeps one, but for one: ``synth.v``, ``place.odb``, ``cts.odb``,
``route_first.odb``, ``route_eco.odb``, ``route.odb``, ``final.odb`` and
``final.v`` have the same checksums. ``global_route.odb`` differs in its
bytes, and the routed database that the flow builds from it does not.
``final.def`` holds the same lines in another order, and ``final.spef``
differs only in its date line. So the figures of r23 hold for r24 without
a sign-off run of its own, and the flow's result does not depend on its
thread count between 6 and 8.

Not checked
-----------

* r24 had no ``signoff run`` or project check, since its final database is
  r23's. What differs in ``global_route.odb`` was not read.
* No other seed was tried, since OpenROAD's ``global_placement`` and
  ``detailed_placement`` take none.
* The self-tests of the checks were not repeated on r23's build. They ran
  on r22's, whose final database r23 repeats.
