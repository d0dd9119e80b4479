emr_demod integration notes
===========================

``emr_demod`` is one hard block of 1987.20 x 1190.70 um with eight SRAM
macros inside. The outline was fixed at RTL freeze (emr_demod specification,
RTL freeze). Signal pins sit on all four edges, on Metal3 (west and east) and
Metal2 (north and south), and the supplies are vertical TopMetal1 straps.
These notes give what the top must provide and what it receives. What is
seen at the ports is specified in the emr_demod interface. The figures
below are those of release 1.1's release run r22. Release 1.2 (spare
cells and the RTL mends, layout r33) is not signed off, so its views are
not handed off. Its outline, pins and pin order are 1.1's.

Placement
---------

* The block is placed in R0, so that the ``fe_`` pins face the front end on
  the west and the ``mcu_`` pins face the MCU on the east.
* Its pins lie on 0.48 um columns (Metal2) and 0.42 um rows (Metal3) counted
  from its origin, the pitches of the technology LEF, which the block's own
  tracks use. The top makes its tracks at the same pitches and places the
  origin on a multiple of 0.48 um in x and 0.42 um in y, so that every pin
  lies on a track. Note that the platform's track script has the two pitches
  the other way round.
* The abstract obstructs Metal1 to Metal5 and TopMetal1 over the whole
  outline, so the top routes across the block on TopMetal2 only.
* Each input that reaches logic, except the two clocks, has an antenna
  diode beside its pin inside the block, because the abstract carries no
  antenna figures.
* ``make top-check`` places the abstract and the slow timing model in an
  empty top with a TopMetal2 grid of its own and routes every pin from the
  die edge. On the views of r5, r10, r12, r16 and r22 it reached 433 of 433 pins and
  all 55 TopMetal1 supply shapes, with no overflow, no router violation and
  no TM2.bR marker (run record r5 top check).

Pin map
-------

Coordinates are pin centres in um from the block's origin, taken from the
abstract written from run r5's database, and for the south edge from the
release 1.1 floorplan (the same in every run since r17). Every signal pin is 0.20 um wide
and reaches 0.72 um into the block from its edge. The floorplan spreads the
pins of an edge over one range, so the buses of an edge interleave. The
abstract gives the place of every bit.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - pins
     - layer
     - range
   * - west (x = 0)
     - ``fe_sample[191:0]``, with ``fe_strobe``, ``fe_tx_en``,
       ``fe_tx_drive`` and ``fe_tx_coil[5:0]`` among its pins below y 577
     - 201
     - Metal3
     - y 548.52 to 716.52
   * - west (x = 0)
     - ``fe_rx_window``, ``fe_coil_sel[31:0]``
     - 33
     - Metal3
     - y 717.36 to 744.24
   * - east (x = 1987.20)
     - ``mcu_irq``, ``mcu_rec_valid``, ``mcu_rec_data[63:0]``,
       ``mcu_rec_ready``
     - 67
     - Metal3
     - y 563.64 to 619.08
   * - north (y = 1190.70)
     - every ``s_axi_`` port
     - 110
     - Metal2
     - x 1704.00 to 1967.04
   * - south (y = 0)
     - ``core_clk`` (x 992.64), ``core_rst_n`` (x 993.60), below the gap
       between the south macros RE0 and IM0
     - 2
     - Metal2
     - x 992.64 to 993.60
   * - south (y = 0)
     - ``axi_rst_n``, ``scan_mode``, ``scan_out[7:0]``, ``scan_en``,
       ``axi_clk`` (x 1714.56), ``scan_in[7:0]``
     - 20
     - Metal2
     - x 1704.00 to 1722.24
   * - supplies
     - ``VDD`` (27 shapes), ``VSS`` (28 shapes)
     - 55
     - TopMetal1
     - y 8.68 to 1182.02

The ``fe_`` pins are in the middle channel between the delay-line macros, so
the sample bus reaches the ingress without crossing a macro. The ``s_axi_``
pins are above the register block in the north-east corner. ``core_clk``
and ``core_rst_n`` sit in the middle of the south edge, where the
``core_clk`` root gates stand at the clock entry (release 1.1), and
``axi_clk``, ``axi_rst_n`` and the scan pins at the south-east corner.

Supplies and IR drop
--------------------

The block has one supply pair. The SRAMs' periphery and array supplies join
``VDD`` inside it. The supply pins are the TopMetal1 straps of the block's
grid, 4 um wide at a pitch of 75.6 um for each net, with ``VDD`` and ``VSS``
alternating every 37.8 um, and the 5 um verticals of the ring near the west
and east edges. The top joins them with horizontal TopMetal2 straps and
TopVia2 where they cross.

Static IR drop adds up across the levels, so the chip's budget is shared out.
The block's share is 3% per rail, measured from its TopMetal1 pins (32 mV at
1.08 V), and the top's drop down to those pins comes on top of it.

=========================  ============================  ==================
figure                     value                         run
=========================  ============================  ==================
block share, per rail      3%                            specification
measured, worst rail       0.079% (0.95 mV, VSS)         sign-off run r22
power it was measured at   54.1 mW (fine-scan workload)  sign-off run r22
=========================  ============================  ==================

TopMetal2
---------

TopMetal2 belongs to the chip top. The block draws nothing on it, and the
abstract has no pin or obstruction there. The project's TopMetal2 check of
the GDS and the abstract check of ``make views`` both fail on any TopMetal2
shape. The top's straps over the block must keep the kit's TM2.bR spacing of
5 um wherever a line wider than 5 um runs beside another for over 50 um.

Clocks
------

* ``core_clk`` runs at 144 MHz (6.944 ns). ``axi_clk`` is ``core_clk``
  divided by two at the top (13.888 ns), edge-aligned with every other
  ``core_clk`` edge, on its own pin.
* The skew between the two clock pins must stay within 0.1 ns at the block
  edge at every corner. Since release 1.1 the pins stand 722 um apart on
  the south edge, so the top's tree must reach both within that bound. The block's SDC adds this 0.1 ns to the setup and
  hold uncertainty of every path between the two clocks, so the crossings
  are signed off with it. A larger skew breaks hold on those paths (Design
  review, case S6).
* The port budgets below count from the mean clock arrival at the block's
  registers. The top balances its own tree against that arrival. The timing
  models carry the block's insertion delay as the clock tree path of each
  clock pin.

================  ====================  ===========  ====================  ===========
clock             slow, min to max      slow, mean   fast, min to max      fast, mean
================  ====================  ===========  ====================  ===========
``core_clk``      2.53 to 3.30 ns       2.83 ns      1.05 to 1.34 ns       1.16 ns
``axi_clk``       2.47 to 2.86 ns       2.78 ns      1.05 to 1.16 ns       1.12 ns
================  ====================  ===========  ====================  ===========

The figures are for rising edges at the register clock pins on the
database of r22, release 1.1's release run, the range from
``scripts/clock_report.tcl`` and the mean from sign-off's port-budget
reference. The SRAM clock pins lead their read data registers by 0.50 to
0.77 ns at the slow corner. Release 1.0 (r16) had the ``core_clk``
registers at 2.81 to 3.50 ns and the ``axi_clk`` registers at 3.11 to
3.27 ns (slow), so a top built for 1.0 must rebalance its tree.

Resets
------

``core_rst_n`` and ``axi_rst_n`` are active low and asserted asynchronously.
Inside the block each is synchronized by two flops of its own clock on
assertion and on release, so both clocks must run while a reset is low.

==============  ======================  ==================================================
reset           minimum low time        while it is low
==============  ======================  ==================================================
``core_rst_n``  8 ``core_clk`` cycles   the AXI front end accepts no transfer, and a
                                        transfer in flight completes with SLVERR
``axi_rst_n``   4 ``axi_clk`` cycles    every AXI output is low, and the core completes
                                        the request that it has already taken
==============  ======================  ==================================================

No order is required. Either reset may be asserted alone, or both together,
from any state, and they may be released in either order. In the first
cycle after a release the ready outputs hold off any access until the domain
runs. The lengths and the effect on the other domain are specified in the
emr_demod specification (Clocks and resets).

Port budgets
------------

The budgets are the block's SDC in each mode. A maximum is the time that the
outside logic may take, counted from the mean clock arrival at the block's
registers, and every minimum is 0 ns. Drivers and loads are those that the
block was timed with.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - ``func``
     - ``shift``
     - driver, load
   * - ``fe_`` inputs and outputs
     - ``core_clk``
     - 2.5 ns
     - 2.5 ns
     - ``sg13g2_buf_2``, 10 fF
   * - ``mcu_`` inputs and outputs
     - ``core_clk``
     - 3.4 ns
     - 3.4 ns
     - ``sg13g2_buf_2``, 10 fF
   * - ``s_axi_`` inputs and outputs
     - ``axi_clk``
     - 7.0 ns
     - 7.0 ns
     - ``sg13g2_buf_4``, 20 fF
   * - ``scan_in[6:0]``, ``scan_out[6:0]``
     - ``core_clk``
     - 1.389 ns
     - 10.0 ns
     - ``sg13g2_buf_4``, 10 fF
   * - ``scan_in[7]``, ``scan_out[7]``
     - ``axi_clk``
     - 2.778 ns
     - 10.0 ns
     - ``sg13g2_buf_4``, 10 fF
   * - ``core_rst_n``, ``axi_rst_n``
     - own clock
     - one period from the pin, no hold check
     - 50 ns from the pin, no hold check
     - ``sg13g2_buf_4``
   * - ``scan_en``, ``scan_mode``
     -
     - held at 0
     - held at 1
     - ``sg13g2_buf_4``
   * - ``core_clk``, ``axi_clk``
     -
     - 6.944 ns, 13.888 ns
     - 50 ns, 50 ns
     - ``sg13g2_buf_8``

The scan budgets are a fifth of the clock period. Setup uncertainty is
0.2 ns on ``core_clk`` and 0.4 ns on ``axi_clk``, hold uncertainty 0.05 ns,
and every cell and net has a 5% derate for on-chip variation.

Scan
----

* Eight chains run from ``scan_in[k]`` to ``scan_out[k]``. Chains 0 to 6 are
  on ``core_clk`` (753 or 754 flops each) and chain 7 on ``axi_clk``
  (95 flops). No chain mixes clocks, so there are no lockup latches
  (run r5, 5,371 scan flops).
* Shift runs at 20 MHz on both clocks, in phase, as the ``shift`` SDC times
  them. A full load takes 754 shift cycles.
* ``scan_mode`` is high for the whole test. It bypasses the reset
  synchronizers, so the reset pins reach the flops directly and must stay
  high while the chains shift. It also holds the ``fe_`` outputs,
  ``mcu_rec_valid`` and ``mcu_irq`` low, so shift data never drives the
  coils or the MCU.
* ``scan_en`` high selects the scan path and opens every clock gate.
* Every scan port has its own buffer beside its pin, like the other ports,
  so the chip top sees one known cell at each.

Spare cells
-----------

The block holds 68 spare clusters in r33 for a metal-only change, one at each
point of a grid of about 150 um over the standard-cell area (13 columns by
8 rows, less the points inside a macro, its halo or the root gates' block
at the ``core_clk`` entry). ``runs/emr_demod_spares.png`` marks them on r33.
A cluster holds:

=======================  =====  ==========================================
cell                     count  use
=======================  =====  ==========================================
``sg13g2_sdfrbp_1``      2      scan flop with reset, the functional kind
``sg13g2_mux2_2``        1
``sg13g2_nand2_2``       2
``sg13g2_nor2_2``        2
``sg13g2_a21oi_1``       1
``sg13g2_o21ai_1``       1
``sg13g2_xor2_1``        1
``sg13g2_inv_2``         2
``sg13g2_buf_4``         1
``sg13g2_dlygate4sd3_1`` 1      hold delay; 2 within 75 um of an SRAM pin
                                edge
``sg13g2_antennanp``     2      antenna diodes, unconnected
``sg13g2_tielo``         5      each ties at most seven spare inputs low
``sg13g2_tiehi``         1      drives nothing; a high tie for a re-tie
=======================  =====  ==========================================

Every spare is named ``spare_CC_RR_ROLE`` (grid column and row, then
``flop0``, ``nand1``, ``tielo2`` and so on). Each input is tied low, so a
flop holds 0 with its clock low and its reset active, and each output is
open, so the spares draw leakage only. The spare gates are dont_touch.

An ECO is a patch in ``eco/NAME/`` (RTL, documents, model and bench)
applied to a copy by ``make eco ECO=NAME`` on the released database. The
stage (``eco/eco.mk``) is outside the current build: it runs at commit
``7d97ccd``, on release 1.2's first layout (r26), with its trials e1 and
e2. The
stage synthesizes the patched RTL as the reference for equivalence,
computes the change against the released netlist, maps it onto the spare
kinds within reach, and reroutes only the nets whose pins changed, every
other net keeping its wiring. A used spare flop takes its clock from a
leaf in the skew band of the registers it serves and its reset from a
reset net of its domain. Reset nets keep one load free under the kit's
limit of 8, and so do most clock leaves. A used spare flop is not stitched
into a scan chain.

The ID register's version field (ID[15:8], 0x01) is driven by one tie cell
a bit, ``u_version.g_bit[n].g_tie.u_tie``. A metal change sets bit n by
moving the loads of net ``u_registers.version[n]`` to a tie of the other
value. Such a change alters only metal and via masks, and the block's
pins, outline and abstract stay as released.

Hand-off views
--------------

``make finish`` writes the final database, its GDS and the extracted
parasitics. ``make views`` writes the views below into ``views/`` of the flow
folder (``build/flow/`` unless ``FLOW_OUT`` names another), then checks the
abstract and compares each timing model with the block's own timing.

.. list-table::
   :header-rows: 1

   * - file
     - content
     - corner
     - mode
   * - ``emr_demod.gds``
     - layout, with the SRAM macros and the filler cells merged in
     - all
     - all
   * - ``emr_demod.lef``
     - abstract: outline, pins, obstructions on Metal1 to Metal5 and TopMetal1
     - all
     - all
   * - ``emr_demod.v``
     - final netlist with the scan chains stitched, filler cells removed
     - all
     - all
   * - ``emr_demod_max.spef``
     - extracted parasitics with capacitance scaled by 1.12
     - slow
     - all
   * - ``emr_demod_min.spef``
     - extracted parasitics with capacitance scaled by 0.88
     - fast
     - all
   * - ``emr_demod_slow.lib``
     - timing model at 1.08 V, 125 C, with the maximum RC parasitics
     - slow
     - ``func``
   * - ``emr_demod_fast.lib``
     - timing model at 1.32 V, -40 C (SRAMs at -55 C), with the minimum RC
       parasitics
     - fast
     - ``func``
   * - ``emr_demod_func.sdc``, ``emr_demod_shift.sdc``
     - the block's constraints as read in each mode
     - all
     - one each

The GDS streams the final DEF, which holds the same cells, wires and vias as
the final database. It holds no metal fill, so the top's fill must cover the
block's area.

The kit's extraction rules hold one RC corner. The two SPEF files scale its
capacitance in their unit line, as sign-off does for the slow and fast
corners.

The SDC files are written by OpenSTA after the block's SDC is read on the
final database, one session per mode. They keep each mode's clocks, case
analysis, uncertainty, derates and the reset bounds. Their port delays refer
by name to the register nearest the mean clock arrival, so they hold for
``emr_demod.v`` alone. Read back on r5's database with the maximum RC
parasitics, each gives the same worst and total slack as the block's SDC
(``func`` setup -1.663 ns and hold +0.066 ns, ``shift`` +36.613 ns and
+0.066 ns, slow corner).

Timing models
~~~~~~~~~~~~~

Each timing model is written in a session with only its own corner loaded.
With several corners loaded, the fast model takes the slow clock-to-output
and hides hold misses at the top. The SDC's driving cells are left out while
the model is written, because a driving cell on a clock pin would be counted
into every arc.

The models describe ``func`` only, with ``scan_en`` and ``scan_mode`` held
low, so those two pins carry no arcs. ``VDD`` and ``VSS`` appear as plain
input pins without arcs (there is no ``pg_pin``), so a timing check at the
top sees two unconnected inputs. They hold neither the SDC's clock
uncertainty nor its 5% derates, which the top applies itself. Note that the
setup and hold arcs take no cell derate at the top, so the block's share of
variation must be added there as margin: about 0.16 ns on the west inputs
and 0.19 ns on the north inputs at the slow corner, 0.07 and 0.08 ns at the
fast corner (r5). A few arcs of each model are compared with the block's
timing in a session like the model's own (the same SDC, parasitics and
propagated clocks). Setup and hold count from
the clock edge at the clock pin, and clock-to-output is taken at the SDC's
load. The difference is the uncertainty and the derates' share, and what is
left may not exceed 10 ps (rounding and the model's lumped load).

=======================================  ========  =========  ========  =========
arc (rising data, r22)                   slow      block STA  fast      block STA
=======================================  ========  =========  ========  =========
``fe_sample[100]`` setup                 -1.575    -1.200     -0.641    -0.370
``fe_sample[100]`` hold                  1.653     1.878      0.671     0.792
``mcu_rec_data[40]`` clock to output     3.248     3.411      1.362     1.430
``s_axi_wdata[7]`` setup                 -1.538    -0.956     -0.618    -0.143
``s_axi_wdata[7]`` hold                  1.624     1.856      0.649     0.773
``s_axi_rdata[7]`` clock to output       3.391     3.561      1.362     1.431
=======================================  ========  =========  ========  =========

All figures are in ns. After the uncertainty and the derates are taken off,
at most 1 ps is left on any arc and edge at either corner. The large hold
times at the pins follow from the clock insertion above, since every input
has its register at the edge.

Power
-----

Power of the three bench workloads on r22's final netlist with its extracted
parasitics, at the typical corner (1.20 V, 25 C), from ``make power-split``
after ``power-ratios``. The figures are in mW. "Clock" is the dynamic power of
the clock network: tree buffers and delay cells, clock gates and the clock
pins of every flop. The SRAM and total figures are estimates: the kit's SRAM
models give a fixed energy per access for each state of the enables, and
OpenSTA takes the enables' probabilities as independent. Standard-cell power
of the search workloads is held against fine scan: at most 40% for hover
search and 15% for coarse search.

=============  ======  ======  ============  ===========  =========  ===========================
workload       total   SRAMs   cells, clock  cells, rest  leakage    cells against fine scan
=============  ======  ======  ============  ===========  =========  ===========================
fine scan      54.87   35.11   11.06         8.68         0.010      100%
hover search   7.64    2.32    3.07          2.24         0.010      26.9% (at most 40%)
coarse search  3.59    0.66    1.76          1.17         0.010      14.9% (at most 15%)
=============  ======  ======  ============  ===========  =========  ===========================

Sign-off's own power check reads 54.1 mW for fine scan on the same database
(run r22). Coarse search took 17.5% in release 1.0 (r16), when its
full-rate clock took 1.07 of 3.58 mW; with the root gates at the clock
entry it takes 0.443 of 2.94 mW (``runs/r22_release_1_1.rst``).
