e2: a sticky pen-seen flag in metal (listed miss)
=================================================

e2 is ``make eco ECO=pen_seen`` on release run r26's database, at
``8b1afef``. The patch (``eco/pen_seen/patch.diff``) adds STATUS[6], a
sticky flag set when a pen-present frame's record A is queued and cleared
by a write of 1 to COMMAND[1] with byte strobe 0, with its model, bench and
interface change. It is not released.

The patch computation (``scripts/eco_patch.py``) proved a patch of one
spare flop and 14 gates on the released netlist, equivalent to the patched
RTL at every compared point::

    changed points        2
    nand2 6, nor2 3, inv 3, o21ai 2, spare flops 1, rewired pins 1
    next:u_registers.core_rdata[6]   place10169/A from _00832_
    next:u_registers.pen_seen        new register

Every item found a free spare within reach (150 um of a released pin that
it connects), the flop ``spare_11_06_flop0`` with its clock and reset from
the leaf and reset net of ``u_registers.abandoned``. The flop joins no scan
chain.

Cause of the miss
-----------------

The held-net route stopped in every attempt with DRT-1231 on one pin::

    [ERROR DRT-1231] Pin _42567_/A1 does not have access point

``_42567_/A1`` is a load of ``u_store.present``, which the patch reads, so
the whole net is routed again. The stage released the held signal nets
over the used spares (33 nets) and within 1.5 um of the blocked cell, and
the pin still had no access point. The held wiring left near it is clock
wiring (``clknet_0_u_registers.sb_clk``, ``clknet_0_u_store.back_clk`` and
a leaf of the SB gate), which the stage never releases, since a rerouted
clock net moves skew. The same pin failed in the same way on d1's database.
The patch therefore did not reach a routed database, and e2 had no sign-off
run.

Fixes not yet tried: joining the patch's load to ``u_store.present``
without destroying the net's released wiring (a branch routed from the
nearest point of the held net), or reading the same function from another
released net.

Not checked
-----------

Timing, hold, skew and sign-off of the ECO, since no routed database was
made. The patch's equivalence was proved by the stage's own computation
only.
