e1: the version field re-tied in metal
======================================

e1 is ``make eco ECO=version`` on release run r26's database
(``RELEASE_FLOW`` set to r26's flow folder), at ``8b1afef``. The patch
(``eco/version/patch.diff``) sets the ID register's version field to 0x02
in the RTL, the interface, the model, the bench and its expected values.
It is not released.

The patch computation found two changed points and mapped them onto no
gate::

    CHANGED POINTS
      u_registers.core_rdata[8]$_DFF_PN0_/D            re-tie
      u_registers.core_rdata[9]$_DFF_PN0_/D            re-tie
    RE-TIES
      u_registers.version[0] to 0, loads _23717_/B1
      u_registers.version[1] to 1, loads _23682_/B1

The stage moved each load onto a spare tie of cluster ``spare_06_05``
(``tielo4``, 14.0 um away, and ``tiehi0``, 46.1 um), rerouted those four
nets in one attempt with no router violation and no antenna, and compared
the result with r26::

    components    109741 in the start, 0 differ
    pins             435 in the start, 0 differ
    nets           41084 in the start, 4 changed, 41081 untouched, 0 untouched nets differ
    masks changed: Metal2.drawing, Via1.drawing, Via2.drawing, Metal3.drawing, Via3.drawing, Metal4.drawing

Metal1, Metal5, the top metals and every base layer are unchanged. The
ECO's timing equals r26's (setup -0.027 ns slow, hold +0.082 ns slow and
+0.054 ns fast), no path through a changed net misses hold, and its clock
report equals r26's. The stage took 6 minutes from the patch to the clock
report.

Sign-off
--------

``make eco`` stops at the clock report, which fails on the skew inherited
from r26 (1.257 ns against 0.80). ``make eco-signoff`` was run on its own:
its checks that had ended when this record was
written passed but slack and clocks, which fail on r26's misses::

    PASS  lock, design, size, structure, placement, antenna, crossings,
          equiv (6 of 6), grid, parasitics, electrical, corners, bench
          (16 of 16, the patched bench with its cases), power, coverage,
          routing
    PASS  frozen       9 of 9 items passed
    FAIL  slack        38 of 39 items passed
    FAIL  clocks       14 of 16 items passed

``frozen`` compared e1 with r26's database: no cell added, removed, moved
or resized, the base layers, pins, pin order and outline kept. The clocks
check fails on r26's port skew, as the release does. DRC, LVS and the
remaining checks had not ended.

Not checked
-----------

e1 cannot end SIGNOFF PASS while r26 misses setup and port skew, which its
untouched layout inherits. The hold round with spare delay cells was not
needed and did not run.
