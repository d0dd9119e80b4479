r3 and r4: the frozen RTL through routing
=========================================

r3 took the frozen RTL (08bbbe5) through synthesis, floorplan, placement and
the clock trees. Placement met ``core_clk`` at ideal clocks except 8
endpoints at -0.12 ns, and after the tree it read -0.213 ns at the slow
corner and -0.082 ns of hold at the fast one. Global routing then stopped::

  Metal3   ...   2 / 0 / 5
  Metal4   ...   0 / 2 / 4
  Total          1176969   408141   34.68%   2 / 3 / 10
  [ERROR GRT-0116] Global routing finished with congestion.

Every congested cell lay at a corner of SB_B or SB_S, at x = 1958 to 1980 um,
where those macros met the east core edge with no track beside them. The
nets were clock and records nets between the records corner and the clock and
scan pins at the south-east corner. With the smaller frozen netlist the core
had become 16 um narrower, and the macros' east edges came to within 0.3 um
of the core edge.

r4 keeps a 20 um channel between the SB macros and the east core edge
(74e77e5). Placement met ``core_clk`` with no violating endpoint at ideal
clocks, and global routing finished with no overflow::

  Total          1176168   410821   34.93%   0 / 0 / 0

=================================  ===========  ===========
figure (slow corner unless said)   after tree   global route, repaired
=================================  ===========  ===========
setup WNS                          -0.344 ns    -2.640 ns
setup TNS                          -0.344 ns    -109.5 ns
hold WNS, fast corner              +0.013 ns    -0.105 ns
=================================  ===========  ===========

Setup repair at global routing was skipped, because the flow runs it only
within 1 ns of closure (``setup repair at global route skipped: worst setup
slack -2.744 ns``), and 435 hold buffers were inserted. Detailed routing
ended with no violation after two antenna rounds.

What failed or went unchecked
-----------------------------

* An intermediate route script crashed twice in ``detailed_placement`` inside
  an incremental global route, right after its weak-driver buffering step
  (``grt::GlobalRouter::addDirtyNet``, signal 11), because it made the buffers
  before ``global_route -start_incremental``. r4 was routed from a copy
  without that step and without antenna repair at global routing (antennas
  were repaired after detailed routing instead). The committed script makes
  the buffers inside the incremental session.

T4 repeated the route from r4's tree database with the committed scripts:
no overflow, no router violation, no antenna net. The first extraction read
-5.22 ns, and the repair round on extracted parasitics (strong buffers beside
the drivers of nets over slew or load, hold repair, touched nets routed
again) brought it to -2.34 ns, TNS -163.2 ns, with hold +0.017 ns at the fast
corner. The worst path is a ``nor2_2`` driving 0.28 pF with 1.8 ns of slew,
inside Liberty's 2.5 ns limit, on a net that detours around an SRAM row. A
0.75 ns slew target fixed 781 nets but left 5,103 to reroute, and incremental
global routing had not finished after 20 minutes, so it was taken out again.
* The loss after the tree comes from long nets that detour around the SRAM
  rows, and from middle-channel cells placed in the lane channels. The next
  step is placement regions for the channels, not end-of-flow repair.
* r4 has had no ``signoff run``; the last full run is b02's.
