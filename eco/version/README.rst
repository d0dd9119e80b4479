Version field re-tie
====================

This ECO sets the version field of the ID register (ID[15:8]) from 0x01 to
0x02 in metal only. Each bit of the field is driven by its own tie cell
(``u_version.g_bit[N].g_tie.u_tie``), and the read multiplexer takes the eight
nets as signals, so a new value only moves loads from one tie net to another.

The patch sets ``VALUE`` of ``u_version`` to 8'h02 in ``rtl/emr_demod.sv``,
changes the ID row and the version paragraph of the interface note, and adds
the change to the specification's list of changes since the RTL freeze.
Synthesis of the patched RTL differs from that of the released RTL in the
kinds of two tie cells only.

Model and testbench
-------------------

Every bench run reads ID first and checks ID[31:8] before it picks its
expected results by the BINS field, and the ``resets`` run reads ID again
after its reset sweep. Both checks now expect 0xE3D102. The reference model
returns 0xE3D102xx, and the expected results are generated again from it
with::

   python3 model/gen_cases.py

Only the ID reads in ``expect.hex`` change, which are the first read of every
run and one later read in each of ``resets`` and ``sbaccess``, for both BINS
values. On the released RTL every run of the patched bench stops at its first
ID read.

The testbench opens its cases from the project root, ``tests/cases`` unless
``+cases=FOLDER`` names another folder, which the patch adds. The ECO's
sign-off runs the bench from the root, so every run there needs
``+cases=build/eco/version/src/tests/cases``, or it reads the released cases
and fails at the first ID read.

Net edits
---------

Bits 0 and 1 change. The loads of each net move to a spare cluster's tie net
of the new value, and the released tie cells stay in place with no load. In
synthesis each net has one load, which fits the one free load of a cluster's
``tielo`` net.

======================  ======  =====  =========================================
net                     before  after  new driver
======================  ======  =====  =========================================
u_registers.version[0]  1       0      a cluster's ``spare_CC_RR_tieloK`` net
u_registers.version[1]  0       1      a cluster's ``tiehi0``
======================  ======  =====  =========================================

The logic part of the stage should find exactly these two re-ties and no spare
gate or flop:

.. code-block:: json

   "reties": [{"net": "u_registers.version[0]", "value": 0},
              {"net": "u_registers.version[1]", "value": 1}]
