emr_demod integration notes
===========================

These notes are for the owner of the chip top. They list what the block
expects from its surroundings and what it hands over. Ports, registers and
records are in ``interface.rst``.

Hand-off views
--------------

``make views`` writes them from the final database, under
``build/flow/views/`` except the GDS (``build/flow/final.gds``):

=====================  ================================================================
view                   content
=====================  ================================================================
``final.gds``          layout, with the eight SRAM macros merged in
``emr_demod.lef``      abstract: outline, pins, obstructions on Metal1 to Metal5 and TopMetal1
``emr_demod_slow.lib`` timing model at 1.08 V, 125 C, written in a session with that corner alone
``emr_demod_fast.lib`` timing model at 1.32 V, -40 C, written in a session with that corner alone
``emr_demod.v``        final netlist, with the scan chains stitched
``emr_demod_*.spef``   parasitics at the slow and fast corners
``emr_demod.sdc``      the block's constraints (``constraints/emr_demod.sdc``)
=====================  ================================================================

Each timing model is written with only its own corner loaded. With several
corners loaded, the fast view takes the slow clock-to-output and hides hold
misses at the top.

Outline and pins
----------------

* The outline is fixed at RTL freeze (``specification.rst``, RTL freeze): die
  1987.20 x 1190.70 um, long side west to east.
* ``fe_`` pins are on the west edge, ``mcu_`` pins on the east edge, both in
  the middle channel. ``s_axi_`` pins are on the north edge at the north-east
  corner. Clocks, resets and scan pins are on the south edge at the
  south-east corner.
* Signals use Metal1 to Metal5. The supply pins are vertical TopMetal1 straps
  (VDD and VSS). TopMetal2 is left free for the top, which joins the block's
  supplies from TopMetal2 straps over those pins.
* Each data input has an antenna diode beside its pin inside the block, since
  the abstract carries no antenna figures.

Clocks
------

* ``axi_clk`` must be ``core_clk`` divided by two at the top, edge-aligned
  with every other ``core_clk`` edge.
* The skew between the two clock ports must stay within 0.1 ns at every
  corner. The block's SDC adds this 0.1 ns to the setup and hold uncertainty
  of every path between the two clocks, so the crossings are signed off with
  it. A larger skew at the top breaks hold on those paths (design review S6).
* The port budgets are counted from the mean clock arrival at the port
  registers, so the top's own insertion delay to the clock pins does not
  change them.

Resets
------

``core_rst_n`` and ``axi_rst_n`` are asynchronous at the pins and must be held
low for at least 8 ``core_clk`` cycles and 4 ``axi_clk`` cycles. Both clocks
must run while a reset is low, since the block synchronizes assertion too.

Power
-----

* The block's static IR-drop limit is 3% per rail, measured from its own
  supply pins. The drop of the top's grid down to those pins comes on top, so
  the chip's budget must leave the block its 3%.
* Power figures of the three workloads (fine scan, hover, coarse search) are
  in the README and in ``runs/``.

Test
----

* ``scan_mode`` high bypasses the reset synchronizers and holds the ``fe_``
  outputs, ``mcu_rec_valid`` and ``mcu_irq`` low. ``scan_en`` high opens every
  clock gate and selects the scan path.
* Eight chains: ``scan_in[k]`` to ``scan_out[k]``, chains 0 to 6 on
  ``core_clk`` and chain 7 on ``axi_clk``. Shift runs at 20 MHz.
* Every scan port has its own buffer beside its pin, like the other ports,
  so the chip top sees one known cell at each.
