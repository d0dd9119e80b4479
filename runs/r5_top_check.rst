r5 top check: the abstract in an empty chip top
================================================

r5's hand-off views were placed in an empty chip top, as the top-level owner
will place them, to see whether they can be used as they are. The views are the LEF
abstract that ``flow/views.tcl`` writes with ``write_abstract_lef
-bloat_occupied_layers`` and the slow-corner Liberty model, both from r5's
final database. The check is ``flow/top_check.tcl`` (OpenROAD, 4 threads)
with ``flow/top_shapes.py`` (KLayout), run by the ``top-check`` target of
``flow/top.mk`` with ``FLOW_OUT=build/h_top``, where ``build/h_top/views`` is
a link to ``build/r5/views``. Nothing was written into ``build/r5``.

The top
-------

* The top netlist is generated from the LEF: one port for every block pin,
  wired to the instance ``u_block`` by name.
* The die is 2187.84 x 1391.46 um. The block is placed at (100.32, 100.38),
  R0 and fixed. The margin of about 100 um is rounded up to the Metal2 and
  Metal3 track pitches (0.48 and 0.42 um), so the top's tracks continue the
  block's. There is no chip floorplan yet, so this place is the check's own.
* Each of the 433 signal pins gets a top pin on the same side of the die,
  on the same layer and opposite the block pin (22 south, 234 west, 67 east,
  110 north).
* The top's own grid is horizontal TopMetal2 pairs (VDD then VSS), 10 um
  wide and 5 um apart, at a pitch of 75.6 um, from die edge to die edge. At
  10 um the straps are wide lines for TM2.bR, and 5 um is the least spacing
  the rule allows. ``pdngen`` drops a TopVia2 array (5 x 2 cuts) wherever a
  strap crosses one of the block's TopMetal1 supply straps.
* Signals route on Metal2 to Metal5, global route and then detailed route.

Results
-------

==========================================================  ==========================
check                                                       r5
==========================================================  ==========================
LEF and Liberty pins (names and directions)                 433 signal pins, equal
abstract outline against the frozen outline                 1987.20 x 1190.70 um, equal
block place and orientation, overlap                        as planned, R0, none
pins off the 5 nm grid, off the top's tracks                0, 0
global route overflow                                       0 (433 nets)
router violations (``detailed_route``, ``drc.rpt``)         0, 0
top shapes on the obstructions outside pins, Metal1 to TM1  0
TopMetal2 lines wider than 5 um, least spacing              32, 5.00 um
TM2.bR markers                                              0
signal pins reached from their top pin                      433 of 433
TopMetal1 supply straps reached from TopMetal2              VDD 27 of 27, VSS 28 of 28
nets that join different pins                               0
runtime                                                     4.6 s wall, 0.65 GB
==========================================================  ==========================

From the router's log::

  Total           803668          5629            0.70%             0 /  0 /  0
  [INFO GRT-0014] Routed nets: 433
  [INFO DRT-0078]   Complete 435 pins.
  [INFO DRT-0195] Start 0th optimization iteration.
  [INFO DRT-0199]   Number of violations = 26.
  [INFO DRT-0195] Start 1st optimization iteration.
  [INFO DRT-0199]   Number of violations = 0.
  Total wire length on LAYER Metal2 = 13197 um.
  Total wire length on LAYER Metal3 = 30051 um.

What it shows
-------------

* The abstract places cleanly. Every pin is one rectangle on the outline,
  on the manufacturing grid and on the top's tracks, and every pin of the
  LEF is in the Liberty model with the same direction.
* The abstract's obstructions cover the whole outline on Metal1 to
  TopMetal1, pins included. The router still reaches every pin: each route
  ends exactly on the block outline and abuts the pin's outer edge, without
  entering the obstruction. KLayout joins touching shapes, so the pins count
  as reached. In r5's ``final.gds`` drawn metal covers the whole of every
  pin rectangle, out to the outline (checked once with a KLayout script,
  outside the check).
* All routes are straight, on the pins' own layers (Metal2 north and south,
  Metal3 west and east). Metal4 and Metal5 were offered but not needed.
* The top's TopMetal2 grid lands on all 55 TopMetal1 straps of the block,
  the ring's sides included, with no shape on the obstructions and no short
  between VDD and VSS.

Two observations for the chip top:

* The Liberty model lists VDD and VSS as ordinary input pins (no
  ``pg_pin``), so a top-level timing check sees two unconnected inputs.
* The platform's ``make_tracks.tcl`` sets Metal2 tracks every 0.42 um and
  Metal3 tracks every 0.48 um, the reverse of the LEF pitches that the block
  uses. On those tracks, with the block at the place above, 111 of the 132
  Metal2 pins and all 301 Metal3 pins would be off track (counted from the
  LEF, not routed). The top should make its tracks at the LEF pitches.

What it does not show
---------------------

* No timing at the top: no constraints, no STA through the model, no clock
  skew between ``core_clk`` and ``axi_clk``. The fast-corner model was not
  read.
* The block's GDS was not merged, and neither the kit's DRC deck nor LVS ran
  on the top. TM2.bR was measured by ``flow/top_shapes.py`` with the same
  method as ``scripts/check_topmetal.py``. Whether the abstract matches the
  block's layout is not checked here.
* No IR drop of the top grid and no antenna check at the top.
* The top pins stand straight across from the block pins, so the check
  shows that each pin can be reached from outside, not how the block fares
  in a crowded top.

Self-test
---------

``make top-check-selftest`` runs the check on good views first, then plants
one fault at a time. Each run must fail with its own line.

=================================================  ===================================================================  ======
fault                                              line                                                                 result
=================================================  ===================================================================  ======
LEF copy with ``fe_strobe`` moved 2 nm north       ``FAIL: pin fe_strobe is off the manufacturing grid``                fails
TopMetal2 pairs 4 um apart                         ``FAIL: TM2.bR markers: 16``                                         fails
routed DEF with a Metal4 strap across the block    ``FAIL: top shapes on Metal4 over the abstract's obstructions: 1``   fails
=================================================  ===================================================================  ======

The whole self-test took about 10 s. A few faults were also tried by hand
once, outside the self-test:

* The router stopped after its first pass (``-droute_end_iter 0``): 26
  violations in ``drc.rpt``, and the check failed on them.
* A LEF copy with ``mcu_irq`` moved 2 um inside the east edge: the check
  reported the buried pin, and detailed routing stopped with DRT-0073 (no
  access point), which also fails the check.
* The route of ``mcu_irq`` deleted from the DEF: ``not reached: mcu_irq``.
  A vertical Metal3 wire across four east routes: one short, named.
* No views in the folder: ``FAIL: missing input``.
