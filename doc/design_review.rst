Design review
=============

The plan was reviewed before any design work by reviewers who had no part in
it and had only the requirements and the plan. They worked concrete cases
through it and reported only faults that they could show. A second reading of
the plan against the requirements added cases S1 to S6, and the review of
the change after sign-off run r5 added S7. Every fix below is in
the specification. The last column names the bench run (``+test=NAME``) or the
flow run that covers the case.

The budgets were recomputed in the first round (latency 136 cycles against
144, throughput, the SRAM read path at the slow corner, the west and north
port budgets, the floorplan at 53% utilization and the IR budget) and held.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 32 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Back-to-back fine windows with a new selection written during window
       n. The shadow loads at the slot boundary, so window n's readout,
       records, baseline pass and position map channels to the next window's
       coils.
     - serious
     - A window context (selection, mode, frame number and position, fresh
       flag, error flag) is captured at the window's first sample and travels
       with it. Post-window units start on a pending window or frame.
     - ``selection``
   * - R2
     - SB_B holds power-up data after reset. The first coarse window
       subtracts it, is judged pen-present, and the baseline pass never runs.
     - serious
     - Coils with a clear baseline-valid bit take no part in presence, count
       as zero and are flagged. They load at frame end (see S2). A command
       clears the valid bits.
     - ``baseline``
   * - R3
     - Baselines tracked per window: a pen tail seen by one coarse window is
       pulled into a baseline. No single window holds seven adjacent Y coils.
     - serious
     - Frames of one to four windows. Presence, tracking, tracker and
       position are decided at frame end from the coils measured in the
       frame. A coil not measured counts as zero.
     - ``baseline``, ``edges``
   * - R4
     - A mode write 20 cycles before a slot boundary gives a 127-sample
       window, and the phase or state is wrong until reset.
     - serious
     - The shadow set commits at one instant, the start of the last period
       before the boundary (at a frame boundary, see S1). Later writes wait.
     - ``commit``
   * - R5
     - An AXI reset 0.5 ns before a core edge clears the address flops before
       the request, and the core writes register 0. A core reset during a read
       returns wrong data with OKAY.
     - serious
     - Every flop that the other clock or a port reads is reset from its
       domain's synchronized reset (see S3).
     - ``resets``
   * - R6
     - With gates only at the register banks, coarse search comes to about
       37% of fine-scan power and hover to about 46%.
     - serious
     - A root clock gate for each unit's branch near the clock entry, driven
       by the sequencer's enables. Only the timer, slot counters and
       synchronizers run free.
     - power of ``workload``, ``hover`` and ``coarse`` on the synthesized and
       the final netlist
   * - R7
     - A registered ``mcu_rec_ready`` loses a record when the MCU drops ready.
       The same fault repeats an AXI read response.
     - serious
     - The three ready inputs drive their output registers' load enables
       directly.
     - ``backpressure``
   * - R8
     - Slot 63 writes in the next period. With no window in that period,
       entries 61 to 63 are never written.
     - serious
     - A valid bit travels with each slot's operation through every stage.
     - ``idle``
   * - R9
     - A strobe one cycle early is ignored, and the readout waits for the next
       accepted strobe. If strobes stop, the records never leave.
     - serious
     - The lane schedule runs from the block's own timer. A strobe error
       aborts the window and marks its records invalid.
     - ``strobe``
   * - R10
     - A 16-bit baseline with a truncated 1/64 step has a dead band of 63 LSB.
     - minor
     - Baseline fields keep 4 fraction bits, with saturation.
     - ``baseline``
   * - R11
     - Scan shift toggles ``fe_tx_drive`` and ``fe_tx_en`` and raises
       ``mcu_rec_valid`` and ``mcu_irq``.
     - minor
     - These outputs are held at reset values while ``scan_mode`` is high.
     - scan shift simulation
   * - R12
     - The baseline pass reads word w, AXI writes w in a free cycle, and the
       pass then writes a value computed from the old word.
     - minor
     - AXI waits for the whole pass. An AXI baseline write sets the coil's
       valid bit.
     - ``sbaccess``
   * - R13
     - SRAM input hold is 0.9 to 1.4 ns slow and 0.4 ns fast, more than the
       early SRAM clock covers.
     - minor
     - One delay cell budgeted for each of about 500 driven SRAM inputs.
     - hold at both corners after the clock tree, with the buffer count
   * - S1
     - The MCU rewrites the list of a two-window frame after window 0. A
       commit at the next slot boundary gives a frame of two lists, and the
       strongest coils are never measured. A commit between the list's
       writes mixes old and new entries.
     - serious
     - Commit only at a frame boundary (or in stop), and only after the MCU
       has written APPLY.
     - ``commit``
   * - S2
     - A pen resting on the panel at reset is loaded into the baseline. When
       it is lifted the corrected value stays large, the frame stays
       pen-present and the baseline never recovers.
     - serious
     - A coil loads automatically only when its raw peak is below half the
       threshold. Otherwise it stays invalid and flagged until a later frame
       qualifies or the MCU writes it.
     - ``baseline``
   * - S3
     - The synchronizer output falls asynchronously into the synchronously
       reset crossing flops. The request flop misses the reset while the
       address and data flops clear, and the core writes register 0.
     - serious
     - Assertion is synchronized too (two flops without asynchronous clear),
       and every internal reset comes from them. The release is timed at the
       reset pins, and the assertion through the flops' clear arcs into the
       other domain and the SRAM inputs.
     - ``resets``; recovery and removal (sign-off); ``make reset-arcs``,
       which misses at the slow corner on the AXI reset into ``core_clk``
       and the core reset into the SRAM inputs (open, ``signoff/pending``)
   * - S4
     - Back-to-back windows after a strobe phase shift: the timer aligns only
       while no window runs, which never happens, so every later window is
       invalid.
     - serious
     - After a strobe error the window ends, its readout finishes, and the
       timer aligns to the next strobe before the next slot.
     - ``strobe``
   * - S5
     - A window with a strobe error still writes SB_S, sets measured bits and
       loads a half-size baseline, which then makes every frame pen-present.
     - serious
     - The error flag travels in the window context. Such a window writes no
       spectrum, sets no measured bits and takes no part in presence or
       position.
     - ``strobe``
   * - S6
     - The top delivers ``axi_clk`` 0.2 ns late. A crossing signed off with
       zero hold slack is then 0.15 ns short, and the AXI master reads torn
       data with OKAY.
     - serious
     - The integration notes limit the skew between the two clock ports to
       0.1 ns, and the SDC adds it to the uncertainty of the paths between
       the clocks.
     - setup and hold in ``func`` at both corners
   * - S7
     - Sign-off run r5: every clock gate's test enable is ``scan_en`` or the
       inverted synchronized reset, launched by ``stage[1]`` 3.25 ns after the
       clock port while the gates see their clocks after 0.8 to 1.5 ns. The
       path misses setup by up to 1.66 ns at the slow corner, so a gate can
       stay open one edge after reset ends and a gated register loads its
       data input on the first functional edge. The review of the fix found
       the sequencer's gates still taking ``~rst_n`` next to the new term,
       which kept that path on seven gates.
     - serious
     - The synchronizer kept a copy of its second stage for the gates, which
       the flow clocked straight from the port at the clock entry. Sign-off
       run r10 then found that the copy, loaded from the first stage, broke
       the synchronizer rule (the first stage must feed one flop), which
       this review missed. Replaced by S8.
     - superseded by S8
   * - S8
     - Sign-off run r10: the crossings check fails on both synchronizers,
       whose first stage feeds the second stage and the gates' copy, so a
       metastable first stage can resolve apart in the two flops. With
       the copy gone, the review worked the reset and scan cases cycle by
       cycle and found the behaviour equal to S7's. It found the records
       still describing the copy, and that no simulation covers a gate
       still open on the first functional edge, which depends on timing
       alone (both minor).
     - serious
     - The synchronizer has two stages again, and each gate's test enable
       is ``scan_en`` or the complement of the domain reset, one net for
       each domain. That net's tree is built at placement from ``buf_8``
       groups at most 200 um and then 600 um wide, and its nets are
       dont_touch, so that later repair cannot string weak buffers into it
       (r5 and r10 missed setup there). A test enable of ``scan_en`` alone
       was tried: ten of the twelve bench runs fail in two-state
       simulation, where a reset low from power-up gives the asynchronous
       reset pins no falling edge.
     - setup and hold in ``func`` at both corners; ``make enable-tree``
       (fails on r10's database: 37 of 128 test enables below buffers that
       repair strung); ``resets``, ``edges``

Release 1.1
-----------

The plan for release 1.1 (the ``core_clk`` root gates at the clock entry,
runs/entry_gate_estimate.rst) was reviewed by one reviewer who had no part
in it, against the released design, before any RTL or flow change (P1 to
P8). The RTL change that the estimate asked for (commit ``ed036f0``: a gate
on each SB macro clock and one over the sequencer's bank registers) and the
planned pin move were then reviewed the same way (Q1 to Q4), and so was
the last RTL change, the AXI front end's control gate of commit ``187cd91``
(Q5 to Q7). No flow run was made for these reviews. The runs named below
are those of ``runs/r17_short_clock.rst``; r19 is the best run of 1.1.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 32 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - Root gates at the entry with ``scan_en`` alone as test enable: with
       enable registers reset to 0 no gated register sees an edge in reset,
       so TX_HALF stays 0 and THRESHOLD 0, and ``core_in_reset`` clears an
       edge late.
     - serious
     - Every root gate keeps the 1.0 test enable (``scan_en`` or the
       domain's reset hold). No enable register was added.
     - ``resets``; the four-state reset check; covering assertions from
       time 0
   * - P2
     - An enable register loaded from cycle k-1 state misses an aligning or
       off-timer strobe that must update the sequencer, the error count and
       IRQ_STATUS[1] at edge k+1.
     - serious
     - No enable register. Every root gate keeps its 1.0 combinational
       enable, closed as a timing path from the units to the entry.
     - ``strobe`` with the covering assertions
   * - P3
     - An enable register loaded at the end of phase 62 misses the period
       start, so the window's first sample and its 64 updates are lost.
     - serious
     - As P2: the 1.0 enables stay, combinational in the same cycle, and
       their paths are closed.
     - ``workload``, ``edges``, ``idle``, bit-exact, with the covering
       assertions
   * - P4
     - Free-running or enable registers clocked early with the gates spread
       ``core_clk`` by about 3 ns and need about 1 ns of hold delay into
       every gated register.
     - serious
     - Only the gates are early. Every register is balanced to the common
       arrival, free-running ones by shared delay chains.
     - r19 clock report (skew) and hold cells, tree-stage figures of t3
   * - P5
     - The first estimate had no margin, and counted all full-rate power as
       ``core_clk``.
     - serious
     - An item-by-item estimate over both clocks with its margin, and the
       scheduled free-running registers below gates.
     - runs/entry_gate_estimate.rst; power split at the tree stage (t3) and
       on r19
   * - P6
     - An enable register on the register block's gate would move ``rvalid``
       and ``bvalid`` an ``axi_clk`` cycle later.
     - minor
     - No enable register on that gate.
     - ``sbaccess``
   * - P7
     - A gate over an SB macro open only in access cycles removes the edge
       that registers the read data of an AXI read granted in a single free
       cycle.
     - minor
     - The SB macro gate is open for every access and for the edge after
       each read (``read_pending``).
     - ``sbaccess`` with the covering assertions
   * - P8
     - With the gate clocked at about 0.5 ns and registers at up to 3.5 ns,
       the enable paths have about 3.2 ns for logic and wire, and lane 1
       lies about 2 mm from the south-east corner.
     - minor
     - The entry moved to the middle of the south edge (lane 1 about 1.1 mm
       away), the gates are placed before the enable wires are repaired,
       and the slack of each enable is reported.
     - ``cts_root_enables.txt`` (t3), ``final_root_enables.txt`` (r19)
   * - Q1
     - The SB macro gates took the memory enables after arbitration, nine
       to ten logic levels from 27 registers in four units, projected 0.5 to
       1.1 ns short at the entry on r16's extracted delays.
     - serious
     - Each macro gate opens on a superset of its memory enable made of
       register outputs alone (three levels): the store's and readout's
       access registers, or a waiting AXI request for that macro. The bank
       gate opens in phase 62, and in phase 63 with a deferred context.
     - enable slack at the tree stage and on r19; ``sbaccess``, ``strobe``,
       ``baseline`` with the covering assertions
   * - Q2
     - No bench run aborts a window in its first period while the previous
       readout runs, so the bank gate's phase 63 term is never exercised;
       with it removed all twelve runs still pass.
     - minor
     - None in the design. The bench is locked, so the case is covered by a
       formal proof instead: both covering assertions of the sequencer hold
       by k-induction over every input sequence (``make prove-covering``).
       With the phase 63 term deleted from a copy, the proof no longer
       passes and a search from reset ends on the bank gate's assertion at
       step 8,321, a window aborted in its first period while the previous
       readout runs (``make prove-covering-selftest``).
     - ``make prove-covering`` in CI; its self-test in ``make
       project-selftests``. The bench itself still leaves the term
       unexercised.
   * - Q3
     - The records counted 22 ``core_clk`` root gates where there are 20
       (the SB data gates now hang below the macro gates), and the tree
       stage's guard would pass a lost gate.
     - minor
     - 20 throughout, and the flow fails on any other count.
     - tree-stage log of t3 and r19
   * - Q4
     - The test-enable tree was built at placement, before the gates moved
       to the entry at the tree stage, and its nets are dont_touch, which
       left the moved gates on unbuffered wires of up to 1.56 mm.
     - minor
     - The gates are set at the entry at placement, before the test-enable
       tree is built.
     - setup in ``func`` (r19); ``make enable-tree``
   * - Q5
     - The front end's covering assertion checked a term of the gate's own
       enable, so it could never fail. With the response state left on
       ``rready || bready``, a read response is repeated while the gate is
       closed and the assertion stays silent.
     - minor
     - The assertion now requires every handshake register below the gate
       to hold its idle value while the gate is closed, and its planted
       fault keeps ``s_axi_arready`` set after the address handshake.
     - ``sbaccess``; ``make selftest-covering``
   * - Q6
     - With the front end's handshake registers gated, the only
       free-running ``axi_clk`` registers are the reset synchronizer's two
       stages, so the ``axi_clk`` trunk to the north-east corner runs at
       full rate for three gate clock pins, and the specification's reason
       for keeping the ``axi_clk`` gates there no longer holds.
     - minor
     - The specification gives the reason that stands: the front end's
       gates take their enables from port inputs and the front end's own
       state in the north-east corner. Moving them to the ``axi_clk``
       entry was not tried in 1.1 and is listed as open.
     - r19 power split
   * - Q7
     - The figures quoted for the control gate (14.98% and -0.073 ns at the
       tree stage) came from trial t11, which ran without it.
     - minor
     - r19 measured it: coarse/fine 14.9%, worst enable +0.030 ns.
     - r19 power ratios and ``final_root_enables.txt``

Release 1.2
-----------

The plan for release 1.2 (spare clusters, a version field from tie cells
and a metal-only ECO stage) was reviewed by one reviewer who had no part in
it, against the released design, before any RTL or flow change (S1 to S8
of this round). No flow or simulation was run for the review. The runs that
cover the findings are r26, the release run (``runs/r26_release_1_2.rst``),
d1, the first flow run with the spares (``runs/d1_spares.rst``), and the
trial ECOs e1 and e2 (``runs/e1_version.rst``, ``runs/e2_pen_seen.rst``).
Release 1.2 is not signed off: S8's closure rounds missed the skew, port
skew and setup targets, and e2 did not route.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 32 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - 120 spare scan flops with their clocks tied low have scan pins but no
       clock: the chain stitching, the scan checks and the constrained
       check would stop on them.
     - serious
     - Every spare is named ``spare_*``. The constrained check, the
       floorplan and chain check, the scan-shift trace, the gated-flop
       figure and the power split's classes set apart that pattern alone.
     - ``make check-spares`` and ``make check-spares-selftest`` (in CI,
       on the spares stage), the scan-shift self-test's unchained flop
   * - S2
     - An ECO flop joined to a full leaf is a ninth load, and a spare
       buffer as an extra stage makes it about 0.12 ns late.
     - serious
     - Reset nets keep one free load. Clock leaves keep one where the
       skew trim does not need it: at seven loads throughout, d1 missed
       the skew target by 0.45 ns, so leaves are built at eight and most
       keep a load free. The ECO picks its leaf by arrival.
     - d1 and r26 free-load reports (r26: no reset net and 19 of 1,301
       clock leaves at eight); e2 found a leaf with a free load for its
       flop but did not route, so its ``clocks`` and ``electrical`` checks
       did not run (open)
   * - S3
     - A re-synthesized cone of a one-net change reads as hundreds of
       gates against eleven spare gates a cluster.
     - serious
     - ``scripts/eco_patch.py`` computes the patch against the released
       netlist, maps only the changed points onto the spare kinds, and
       makes re-ties net edits. The stage reports the patch size against
       the free spares within reach before editing.
     - e1 (two re-ties, no gate): ``equiv``, ``rtl`` and ``frozen``; e2's
       patch of one flop and 14 gates, proved by the stage;
       ``make eco-patch-selftest``
   * - S4
     - The flow's antenna repair removes fillers, inserts diodes and runs
       detailed placement, which ``[frozen]`` base layers count.
     - serious
     - Two ``antennanp`` diodes in each cluster. The ECO stage fixes
       antennas only by layer choice and those diodes.
     - e1: ``antenna`` and ``frozen``; e2 did not route (open)
   * - S5
     - A bench run that raises ``scan_en`` cannot be added: the bench is
       locked with the twelve runs that sign-off allows, and on the
       netlist it would shift the chains.
     - serious
     - Dropped. ``make test-enable`` stays the cover of the ``scan_en``
       stuck-at-0 mutant, which stays listed as a survivor of sign-off's
       draw.
     - ``make test-enable`` and its self-test, in CI
   * - S6
     - Hold on a patch path into an SRAM may need up to 0.4 ns, which a
       buffer and two inverters cannot give.
     - minor
     - A ``dlygate4sd3_1`` in every cluster, two in clusters within 75 um
       of an SRAM pin edge.
     - e1's hold report (no miss, so no delay cell used); e2 did not
       route, so a hold fix by a spare delay cell is untested (open)
   * - S7
     - An incremental route also moves neighbours and clock trunks.
     - minor
     - Untouched nets keep their wiring by the held-net method, and the
       record lists the masks that changed.
     - e1: 41,081 untouched nets identical to r26's and its clock report
       equal to r26's; e2 stopped on a pin that held clock wiring blocks
       (open)
   * - S8
     - Spares placed after global placement would disturb legalization,
       the tree, repair and routing against thin margins.
     - minor
     - Spares go into free sites after the logic's detailed placement and
       before the tree, with every other cell held. Two closure rounds
       (d1, r26) left the SB gate's branch late.
     - power split at the tree stage (d1 and r25: 14.8%); r26's clock
       report and port skew miss (open, ``signoff/pending``)

Surviving mutants
-----------------

On runs r10 to r16 the sign-off draw (default seed) catches 29 of 30
mutants over all modules and 16 of 20 in control logic with the twelve
bench runs; from commit ``ed036f0`` on it catches 28 of 30 and 16 of 20.
The first of the two that survive over all modules, ``scan_en`` stuck at 0
in the AXI domain's test enable (``rtl/emr_demod.sv:80``), came with the S7 change
and stays with S8: no bench run raises ``scan_en``, so no run sees the gates
held open by it. The bench is locked, so the test stands outside it:
``make test-enable`` (in CI) resets both domains, holds every functional
input quiet, raises ``scan_en`` and checks that each of the 132 clock gates
passes its clock. With this mutant planted it fails on the three
``axi_clk`` gates (``make selftest-test-enable``). Sign-off's draw runs the
bench alone, so its count still has the mutant surviving. The second,
``u_sb_s.read_pending`` never reset (``rtl/emr_sram_spectrum.sv:55``),
came with the SB macro gate of 1.1.
The ``backpressure`` run catches an inverted clock on channel 8's summary
gate and a stuck ``frame_unsent_kept``, and ``edges`` catches an inverted
divider remainder bit with a window whose numerators divide exactly.

The bench cannot reach the five survivors below, so we settle them by
proof. ``make prove-mutants`` writes each mutant into a copy of its module
and proves by k-induction that a miter of the original and the copy never
shows a different output (SymbiYosys with Yices). The scope is the smallest
that holds the argument. Its only assumptions are the reset in the first
cycle, the test enable high in reset and ``scan_en`` low outside it, as the
specification's Clocks and resets section and the interface give them, and
facts proved on their own modules, named with each mutant below. ``make
prove-mutants-selftest`` plants a fault that changes an output into each
miter, and each then fails. The self-test covers the miters alone. The
lane's supporting proofs were seen to fail once each on a planted fault
outside it: the lane pair with ``readout_valid`` taking a data bit, the
readout with lane 1's round gate held open, the lane's read proof without
the sequencer's schedule, and the lane miter without the read proof. Run
on the RTL of ``161803f``, all five mutants are proved equivalent
(``make prove-mutants``, 10 minutes on one core).

.. list-table::
   :header-rows: 1

   * - mutant
     - why no output can differ
     - proof
   * - ``rtl/emr_sram_spectrum.sv:55``, ``u_sb_s.read_pending`` never reset
     - A flop that starts at 1 loads once in reset, from an enable that
       is low there, so it is 0 from the first edge on and the read data
       register sees the same edges as in the original.
     - equivalent, SB wrapper with a macro whose reads return any value
       (1 s)
   * - ``rtl/emr_position.sv:385``, ``state == POSITION_DIVIDE`` stuck at 1
       in ``result_load``
     - The extra load happens only when the shared divider finishes a
       tracker division while the position unit is idle. It overwrites the
       tilt register, which the next position start clears before it is
       read.
     - equivalent, spectrum store with tracker, position unit and divider
       (48 s)
   * - ``rtl/emr_readout.sv:389``, ``sub_valid`` of lane 1 never reset
     - The flop feeds the readout's own clock-gate enable. It can be high only
       in the first cycle of a reset, and the next edge reloads it from a
       stage that reset already holds at 0.
     - equivalent, readout (45 s), with the store proved blind to
       ``pass_busy`` in reset
   * - ``rtl/emr_spectrum_store.sv:125``, ``reload_pending`` stuck at 1 in
       ``root_enable``
     - The store's root gate stays open. Every register behind it either
       holds its value or reloads one that no macro pin or output reads, and
       the sub-gates keep their own enables, so only power changes.
     - equivalent, spectrum store with tracker, position unit and divider
       (50 s)
   * - ``rtl/emr_dft_lane.sv:161``, lane 1 ``issue_entry[1]`` inverted
     - Entries swap RAM addresses within each group of four. The update and
       the readout use the same swap, the twiddle and difference follow the
       slot, and the readout takes bin numbers from lane 0. The state RAMs
       cannot be read over AXI. A fresh window's first pass reads words of
       the other bank that were never written into ``readout_re`` and
       ``readout_im`` with ``readout_valid`` low, in the original too, and
       the readout does not load them.
     - equivalent, lane with its own power-up contents in each copy's
       macros, read data compared while ``readout_valid`` is high (about
       270 s). Proved apart: the sequencer starts a pass at most every 64
       cycles and reads only a bank that an earlier pass filled, unless the
       pass takes the state as zero; with that schedule, every lane read
       whose data reaches the state or the readout is of a written word;
       two lanes with the same control inputs give the same
       ``readout_valid`` whatever their data; and the readout's outputs do
       not change when lane 1's data differ while ``readout_valid`` is low.
