# emr_demod

`emr_demod` is the coil-scan resonance demodulator of a battery-free EMR pen
digitizer. It takes 16 receive ADC channels of the analog front end (12-bit
samples at 2.25 MS/s), runs a 128-point sliding DFT over eight candidate
resonance bins (527 to 650 kHz) on every channel, tracks no-pen baselines, and
sends the controller MCU per-channel peaks, the pen frequency (tip pressure),
position and tilt as 64-bit records. It is one flat block on IHP SG13G2 at
144 MHz with eight SRAM macros and an AXI4-Lite register port.

![routed block, run r33](runs/emr_demod_layout.png)

**Release 1.2** is at commit `46e2c87`, and **it is not signed off**; later commits change only documents and records.
Its layout is run r33: `make signoff` in an empty build folder of a clean
clone at `46e2c87` (`runs/r33_port_skew_slew.rst`). Release 1.2 adds 68
spare cell clusters and an ID version field driven by tie cells to 1.1,
and mends four RTL defects found after the first layout of 1.2 (r26): a
stray strobe at phase 63 of the readout period that aligned the timer,
strobes ignored in a period begun by an aligning strobe, register
accesses that waited for an SB access withdrawn by an AXI reset, and a
strobe at phase 63 of the last idle period before the first slot that
did not align the timer. Its latency and throughput are those of 1.1.

r33's `signoff run` ends SIGNOFF PASS: every check passed, DRC and LVS
among them (28 checks, with `--record`, at `46e2c87`), and `signoff run
--release` passed too (29 checks, the record among them, at `435ab5e`).
Setup is met with +0.115 ns at the slow corner, hold with +0.081 ns at the
fast corner, `core_clk` port skew is 0.329 ns and the register clock pin
slew 68 ps at the typical corner. The clock report passes: `core_clk` skew
is 0.775 ns against the specification's 0.80. Release 1.2 is still not
signed off, because one of the project's own checks misses, and it is
listed in `signoff/pending`: at the slow corner the AXI reset's assertion
misses setup into the register block's error-flag clock gate by 0.039 ns
(one endpoint).

Release 1.1, at commit `161803f`, stays the signed-off release. Its release run is r22, repeated by r23 (`doc/release_notes.rst`).

The table gives every target against r33's figures. The bench rows come from the bench runs of the same sign-off run. The pictures show r33's routed layout, and its spare clusters in `runs/emr_demod_spares.png`.

| target | requirement | measured | run |
|---|---|---|---|
| bins per channel | 6 to 8 | 8 (the bench also passes at 6, `make bench-bins6`) | r33, bench `workload` |
| bin updates per sample period | 16 x BINS = 128 | 128 | r33, bench `workload` |
| latency, last sample to last channel record | at most 144 cycles | 136 | r33, bench `workload` |
| core_clk setup, slow corner, extracted | met at 6.944 ns | met, +0.115 ns | r33 sign-off |
| hold, every corner and mode | met | met, +0.081 ns at the fast corner | r33 sign-off |
| port skew | at most 0.5 ns | 0.329 ns | r33 sign-off |
| slew, load and fanout | within Liberty's limits | no miss | r33 sign-off |
| register clock pin slew, typical corner | at most 150 ps | 68 ps | r33 sign-off |
| reset synchronizers (crossings) | first stage feeds one flop | pass | r33 sign-off |
| reset assertion through the clear arcs | met at the slow and fast corners | **-0.039 ns (AXI reset into core_clk, one endpoint) at the slow corner (open)**; core reset into the SRAM inputs +0.127 ns and into axi_clk +1.339 ns; fast corner met | r33, `make reset-arcs` |
| routing, antennas, DRC, LVS | no violation | pass | r33 sign-off |
| static IR drop | at most 3% per rail | 0.07% | r33 sign-off |
| clock skew, slow corner | core_clk 0.80 ns, axi_clk 0.50 ns (specification) | 0.775 ns, 0.201 ns | r33 clock report |
| coarse / fine standard-cell power | at most 15% | 14.8% | r33 final netlist |
| hover / fine standard-cell power | at most 40% | 26.9% | r33 final netlist |
| spare clusters | about 60 on a 150 um grid | 68 clusters, 1,502 cells, all in place at every stage | r33 |
| free loads for a spare flop | one on each reset net and clock leaf | reset nets 785 of 785; clock leaves 1,342 of 1,359 | r33 flow report |
| version field | one tie cell per bit, 0x01 | 8 tie cells, reads 0x01 | r33 netlist, bench |
| coverage | at least 90% | pass | r33 sign-off |
| mutants | 85% of all, 70% of control | pass | r33 sign-off |
| outline | 1.7:1 at 53% starting utilization | die 1987.20 x 1190.70 um, as 1.1 | r33 |

## What is closed and what is open

Release 1.2, closed:

- Three RTL defects are mended, each with a bench case that fails on the
  RTL before the mend and passes after it, at BINS = 8 and 6. The
  sequencer judges a strobe at phase 63 on the period in which it arrives
  (`strobe_stray`). In stop mode and before the first slot after a
  stop-mode commit, every strobe aligns the timer and is a commit instant
  (`commit_realign`). A register access after an AXI reset is answered
  while the withdrawn SB access ends, and the bench now checks the
  interface's bound of 24 `axi_clk` cycles on every register access
  (`axi_reset_register`). Each case runs after an old one in the same
  bench run, since the design check allows twelve runs.
- A strobe in phase 63 of the last idle period before the first slot after
  a stop-mode commit aligns the timer, and the first slot starts at the
  timer's next wrap (`commit_phase63`, after `commit_realign`, with a
  burst and settle variant and a commit at such a strobe). The case fails
  on the RTL before the mend and passes after it, at BINS = 8 and 6. The
  reference model now starts the first slot at the first wrap of the timer
  after the commit instant, and takes every aligning strobe before it as a
  commit instant, as the specification says; every old case regenerates
  byte-identical.
- `make bench-bins6` runs the bench on a copy of the sources at BINS = 6,
  in CI.
- `make reset-arcs` times the reset assertion through the flops' set and
  clear arcs, from each synchronizer's second flop into the other domain
  and into the SRAM inputs, for setup and hold at the slow and fast corners
  on the extracted parasitics, one corner a session. It runs in `make
  signoff`, and `make selftest-reset-arcs` plants delay cells after
  `core_ack` and sees it fail.
- The routed timing fix stage (`route_fix`) buffers weak drivers on the
  paths that still miss after the repair rounds and the drivers of pins
  over their Liberty slew limit. Each repair round on extracted
  parasitics, and the routed timing fix, give a leaf net with a register
  clock pin over 0.12 ns of slew at the slow corner (about 73 ps at the
  typical one) a driver one size larger, or a clock buffer at those pins'
  centre; each round also brings the port registers within 0.25 ns of
  their clock's mean arrival, and removes rebuffer cells whose only load
  is another buffer (`flow/clocks.tcl`, `flow/routing.tcl`). On r33 the
  port skew is 0.329 ns and the clock pin slew 68 ps, and the 102 series
  rebuffers that r32 carried are gone.
- The flow's setup repair, at the tree, at global route, in both extracted
  rounds and in the routed timing fix, sees the reset assertion through
  the set and clear arcs into the SRAM inputs and into the other clock
  (`flow/reset_paths.tcl`); the paths into the domain's own registers and
  clock gates, into the outputs and from the inputs are false paths for
  the repair alone, and hold is repaired with the arcs off. On r33 the core
  reset into the SRAM inputs meets setup with +0.127 ns.
- A clock gate across a macro row from most of its registers moves to
  them before the tree, and a gated branch more than 0.1 ns past the
  tree's target sheds levels until it reaches the target; each extracted
  round's skew trim does the same for gates past its band. r33's
  `core_clk` skew is 0.775 ns, within the specification's 0.80.
- The front-end output registers hold in the cycle of a strobe that
  withdraws the first slot, so the mend keeps the alignment logic off
  their gate's compare.
- The version field comes from one tie cell a bit (`u_version`), and the
  cells keep their RTL names through the flow.
- The spares stage places 68 clusters in free sites after detailed
  placement, before the tree, without moving a logic cell, and every later
  stage checks that they are all still in place. The constrained check,
  the floorplan and chain check, the scan-shift trace, the gated-flop
  figure and the power split set apart `spare_*` by name. `make
  check-spares` and `make check-spares-selftest` run in CI.
- The covering assertions hold from a random two-state start (`make
  covering-random-start`, in CI). `make selftest-covering` catches 92 of
  92 planted faults.
- The mutant proofs hold on the mended sequencer (`make prove-mutants`,
  with invariants on the aligned period, on the idle period before the
  first slot and on a withdrawn slot), and the four-state reset check
  passes.
- The test-enable tree check passes on r33: every clock gate takes its
  test enable from the built tree.
- r33's `signoff run` passed every check: design, size, structure, placement, bench, antenna, grid, crossings, coverage, parasitics, electrical, corners, slack, equivalence, gate-level simulation, exceptions, clocks, constrained, sdc, macros, routing, power, IR drop, mutants, the RTL comparison, LVS, DRC and the goals, and the record (`runs/signoff.csv` holds r33's figures). `signoff run --release` on r33 passed as well.

Release 1.2, open:

- The AXI reset's assertion misses setup at the slow corner by 0.039 ns
  on one endpoint, through the clear of `u_axi.axi_address[3]` into the
  enable of the register block's error-flag clock gate
  (`u_registers.u_errors_gate`). The path runs through a 0.68 ns hold
  cell that the hold repair put on the `axi_clk` to `core_clk` crossing.
  Whether an SRAM access disturbed by a core reset can matter after the
  reset is not analysed.
- Reset assertion into the output ports, and into the domain's own flops,
  is not timed. The domain's flops are held in reset; the ports' timing
  after an assertion is left to the top.
- The flow's port-register band counts from the mean arrival over the
  port registers, while sign-off's port skew counts from the mean over
  all of the clock's registers, about 0.1 ns later on this layout. r33's
  worst port register at sign-off, the early
  `u_records.g_channel[2].summary[44]`, lies inside the flow's 0.25 ns
  band and 0.329 ns from sign-off's mean.
- Until the first slot after a stop-mode commit every strobe aligns the
  timer, as the specification's rule gives, so a front end whose strobes
  come 63 cycles apart or less keeps the block idle and starts no slot.
- 17 of 1,359 clock leaves use their eighth load for the skew trim. The
  corner cluster `spare_00_00` has no clock leaf with a free load within
  150 um.
- A used spare flop is not stitched into a scan chain.
- The metal-only ECO stage (`eco/eco.mk`) and its trials e1 and e2 are
  outside the build and CI. They ran on r26's database and run at commit
  `7d97ccd`; e2 is a listed miss there (`runs/e2_pen_seen.rst`).

Release 1.1, closed on r22 (every check of `signoff run` and every project check):

- Specification, interface, review table, integration notes and release
  notes (`doc/`), with the release 1.1 reviews (P1 to P8, Q1 to Q7).
- Reference model and bench: all twelve runs pass, with 99.2% of lines and
  96.3% of branches covered. 92 covering assertions in the RTL check in
  every bench run that no register or SRAM is enabled under a closed clock
  gate, the edge after an SRAM read included; `make selftest-covering`
  sees each fail on a planted fault. The sequencer's two covering
  assertions are also proved by k-induction over every input sequence
  (`make prove-covering`, in CI), and the proof fails on copies with the
  bank gate's deferred-context term or the state gate's error term deleted
  (`make prove-covering-selftest`).
- RTL at full size (BINS = 8).
- The whole flow from RTL to GDS and the hand-off views (GDS, LEF, Liberty at
  the slow and fast corners, netlist, SPEF at the maximum and minimum RC
  corners, SDC of each mode), run in CI through global placement with the
  floorplan check and `signoff run --early`. The views are checked
  (`check_abstract`, and `compare_liberty` against the block's own timing)
  and the abstract is placed and routed in an empty top (`make top-check`).
- Every check of `signoff run` on r22: setup and hold at every corner and
  mode, port skew, clock-pin slew, electrical limits, crossings, DRC, LVS,
  equivalence, the RTL comparison, gate-level simulation, IR drop, power,
  routing, antennas, the bench, coverage, mutants and the record.
- The project's own checks on r22: coarse/fine 14.9% and hover/fine 27.0%
  of fine-scan standard-cell power, the clock report with its skew targets,
  hold cells on SRAM inputs, gated flops, no TopMetal2, utilization, the
  test-enable tree, scan shift on the final netlist, the four-state reset
  check in Icarus, the covering proof, the abstract at an empty top, and
  (added after r22, run on the RTL of `161803f`) the test-enable check. Every
  check's self-test (`make -k backend-selftests selftest-covering
  top-check-selftest project-selftests`) rejected its planted faults on
  r22's build; `selftest-test-enable`, which came later, rejects both of
  its faults on the same RTL.
- Added after r22 and run on the RTL of `161803f`: the five surviving
  mutants that the review had traced (`u_sb_s.read_pending` never reset
  and four in control logic) are proved by k-induction to change no
  output (`make prove-mutants`), and each miter fails on a planted fault
  (`make prove-mutants-selftest`).
- The flow's result does not depend on its thread count: at six threads
  (r24) it builds the final database of eight (r23) byte for byte. The
  placer takes no seed (OpenROAD's `global_placement` and
  `detailed_placement` have none), so there is no seed to vary.

Release 1.1, open (still open in 1.2):

- Two mutants survive sign-off's draw over all modules, and four in
  control logic (doc/design_review.rst, Surviving mutants). The bench is
  locked, so no run was added to it. `scan_en` stuck at 0 in the AXI
  domain's test enable is caught outside the bench by `make test-enable`
  (in CI), which checks that all 132 clock gates pass their clock with
  `scan_en` high. `make prove-mutants` proves the other five equivalent
  to the RTL. Sign-off's count still has all six surviving, since its
  draw runs the bench alone.
- No bench run aborts a window in its first period while the previous
  readout runs, so the bench leaves the bank gate's deferred-context term
  unexercised (review finding Q2); the covering proof covers it.
- Two figures are worse than in 1.0 and within their limits: the
  `core_clk` port skew (0.469 ns of 0.5, 1.0: 0.265) and the `core_clk`
  skew (0.765 ns of the 0.80 ns target, 1.0: 0.691).

The records of the 1.1 work are `runs/entry_gate_estimate.rst` (the
estimate before layout), `runs/r17_short_clock.rst` (the tree-stage trials
and the runs r17 to r21) and `runs/r22_release_1_1.rst` (the clock-pin
slew, trials t12 to t14 and the release run). Those of 1.0 are
`runs/r10_closure.rst`, `runs/r11_closure.rst` and `runs/r14_closure.rst`,
with 1.0's release run's worst paths in `runs/r16_worst_paths.rst`; r5's
state is in `runs/r5_trees_and_repair.rst`, `runs/r5_power_split.rst` and
`runs/r5_top_check.rst`, and `runs/r7_clock_branches.rst` records the
clock-branch trials.

## Building and testing

The project needs the installed `signoff` command (the project's sign-off),
Yosys with `read_slang`, SymbiYosys with Yices, OpenROAD with OpenSTA, Verilator, Icarus Verilog,
KLayout and the IHP SG13G2 kit in `$PDK_ROOT`, with the OpenROAD flow
platform files in `$FLOW_HOME`. The test command, which CI runs through
`.ci/run`, is:

    make ci

It runs `signoff run signoff/emr_demod.toml --only lock,design,bench,coverage,mutants`,
the bench at BINS = 6 (`make bench-bins6`), the flow through global placement with its checks (unconstrained endpoints,
constraints that match nothing, macro legality, supplies, floorplan targets
and the floorplan check's own failing-input test), the flow on to the
spares stage with the constrained and floorplan checks and their self-test
there, the covering proof, the covering assertions from random two-state
starts, the test-enable check, and `signoff run --early` on the placed
database. On a clean clone at `435ab5e` it took 9.8 minutes, beside a sign-off run.

| target | what it makes |
|---|---|
| `make place` | synthesis, floorplan, power grid, scan replacement and stitching, placement, in `build/flow/` (`FLOW_OUT=` for another folder) |
| `make spares` | the spare clusters in free sites after scan, with `make check-spares` and its self-test |
| `make finish` | clock trees, routing with two rounds of repair on extracted parasitics, the routed timing fix (`route_fix`), fill, the final database and the GDS |
| `make views` | the hand-off views: GDS, LEF, Liberty at the slow and fast corners (each written in a session of its own corner), netlist, SPEF at the maximum and minimum RC corners, SDC of each mode, with the abstract check and the comparison of the models with the block's own timing |
| `make top-check` | the abstract and its slow model placed and routed in an empty top with a TopMetal2 grid of its own |
| `make power-cts` | the power ratios and their split on the tree stage's netlist with placement parasitics, before routing |
| `make project-selftests` | each project check (scan shift, four-state, power ratios, power split, covering assertions, covering proof, test enables, mutant proofs' miters) run on a copy with a fault planted in it |
| `make covering-random-start` | every bench run from random two-state starts at five seeds, with the covering assertions active |
| `make bench-bins6` | the bench on a copy of the sources with BINS = 6, through `signoff run --only design,bench` |
| `make prove-mutants` | the equivalence proofs of the surviving mutants, with the proofs that their miters rest on |
| `make signoff` | the flow to the views, the top check, the full `signoff run`, and the project's own checks (clock report with its skew targets, hold buffers, gated flops, TopMetal2, utilization, test-enable tree, reset clear arcs, top check, scan shift, four-state, power ratios, the power split, the covering proof, the test-enable check, the mutant proofs and the covering assertions from random starts); every check runs, and the target fails at the end if any failed |

A sign-off run of another flow folder takes `-D flow=PATH`.

## Documents

- `doc/specification.rst`: the block's specification, with its floorplan and clocking.
- `doc/interface.rst`: ports, registers, record formats and the outcome where requests meet.
- `doc/design_review.rst`: the review findings and what covers each, and the surviving mutants.
- `doc/integration.rst`: what the chip top must provide and what it receives.
- `doc/release_notes.rst`: what releases 1.0, 1.1 and 1.2 contain and what each changed, the commits and runs they rest on, and what is open.
- `runs/`: the table of runs and a record of each run that decided something.
