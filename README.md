# emr_demod

`emr_demod` is the coil-scan resonance demodulator of a battery-free EMR pen
digitizer. It takes 16 receive ADC channels of the analog front end (12-bit
samples at 2.25 MS/s), runs a 128-point sliding DFT over eight candidate
resonance bins (527 to 650 kHz) on every channel, tracks no-pen baselines, and
sends the controller MCU per-channel peaks, the pen frequency (tip pressure),
position and tilt as 64-bit records. It is one flat block on IHP SG13G2 at
144 MHz with eight SRAM macros and an AXI4-Lite register port.

![routed block](runs/emr_demod_layout.png)

**Release 1.1** stands at commit `161803f` and is the signed-off release.
Its release run r22 is `make signoff` in an empty build folder of a clean
clone at that commit: the full `signoff run` ended SIGNOFF PASS (29
checks, the record included) and every project check passed. `signoff run
--record` on r22's database wrote `runs/signoff.csv`, and `signoff run
--release` on it ended SIGNOFF PASS (29 checks). Later commits change only
documents, records and project checks (`make test-enable`, `make
prove-mutants`); the RTL and the flow are those of `161803f`. r23 repeated
the release run at `bc09c19` with `signoff` 1.6d: SIGNOFF PASS in the full
run, with `--release` and with `--record`, every project check passing and
r22's figures. r24 gave r23's final database byte for byte at six threads
(`runs/r23_repeat.rst`).

Release 1.1 brings coarse search within the specification's 15% of
fine-scan standard-cell power (14.9%, from 17.5% in 1.0). The `core_clk`
root gates stand at the clock entry, which moved with `core_rst_n` to the
middle of the south edge, so that the full-rate part of the clock ends
there and each unit's distribution toggles only in the cycles that the unit
needs (`runs/entry_gate_estimate.rst`, `runs/r17_short_clock.rst`,
`runs/r22_release_1_1.rst`). The function, the bench and the latency are
those of 1.0, which stays buildable from commit `ea4eac7`
(`doc/release_notes.rst`). The RTL was frozen at commit `08bbbe5` and
changed for sign-off's setup and crossings checks (S7, S8) and for release
1.1 (review findings P1 to P8 and Q1 to Q7; doc/specification.rst, RTL
freeze). The table gives every target against r22's figures (the bench
rows from the bench runs of the same sign-off run); the picture is r22's
routed layout.

| target | requirement | measured | run |
|---|---|---|---|
| bins per channel | 6 to 8 | 8 | r22, bench `workload` |
| bin updates per sample period | 16 x BINS = 128 | 128 | r22, bench `workload` |
| latency, last sample to last channel record | at most 144 cycles | 136 | r22, bench `workload` |
| core_clk setup, slow corner, extracted | met at 6.944 ns | +0.039 ns (typical +1.447, fast +2.114); flow's final report +0.039 ns | r22 sign-off |
| hold, every corner and mode | met | +0.087 ns (fast) | r22 sign-off |
| root gate enables, slow corner | met | worst +0.039 ns over the 23 gates on full-rate nets | r22, flow's final report |
| clock-pin slew, typical corner | at most 150 ps | 70 ps, 0 of 5,369 pins over | r22 sign-off |
| port skew | at most 0.5 ns | 0.469 ns (core_clk), 0.306 ns (axi_clk) | r22 sign-off |
| slew, load and fanout | within Liberty's limits | no miss | r22 sign-off |
| reset synchronizers (crossings) | first stage feeds one flop | pass | r22 sign-off |
| routing | no overflow, no violation | 0 overflow, 0 router violations, 0 antenna nets | r22 |
| DRC and LVS (kit decks) | clean | pass | r22 sign-off |
| static IR drop | at most 3% per rail | 0.079% (VSS), 0.074% (VDD) | r22 sign-off |
| power, fine-scan workload | reported | 54.1 mW (34.5 mW in the SRAMs, 7.4 mW clock) | r22 sign-off |
| coarse / fine standard-cell power | at most 15% | 14.9% (1.0: 17.5%) | r22, own check |
| hover / fine standard-cell power | at most 40% | 27.0% | r22, own check |
| flops behind clock gates | at least 90% | 99.8% | r22, own check |
| clock skew, slow corner | core_clk 0.80 ns, axi_clk 0.50 ns (specification) | 0.765 ns, 0.392 ns | r22, own check |
| SRAM clock lead over read registers | 0.3 to 0.8 ns slow, positive fast | 0.50 to 0.77 ns slow, 0.20 to 0.31 ns fast | r22, own check |
| hold cells on SRAM inputs | at most one per input (524) | 206 | r22, own check |
| test enables on their built tree | every gate | every gate | r22, own check |
| TopMetal2 | none | none | r22, own check |
| abstract at an empty top | placed and routed clean | 433 of 433 pins, overflow 0, 0 violations, 0 TM2.bR markers | r22, own check |
| scan shift on the final netlist | every chain shifts | 8 chains, 5,369 flops | r22, own check |
| placed cells | about 32,000 | 40,871 (tree, repair and hold buffers included), 28,715 synthesized | r22 sign-off |
| outline | 1.7:1 at 53% starting utilization | die 1987.20 x 1190.70 um, core 1946.88 x 1145.34 um, 53.0% start, 63.8% final | r22 |
| coverage | at least 90% | 99.2% lines, 96.3% branches | r22 sign-off |
| mutants | 85% of all, 70% of control | 28 of 30, 16 of 20 | r22 sign-off |

## What is closed and what is open

Closed on r22 (every check of `signoff run` and every project check):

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

Open:

- Two mutants survive sign-off's draw over all modules, and four in
  control logic (doc/design_review.rst, Surviving mutants). The bench is
  locked, so no run was added to it. `scan_en` stuck at 0 in the AXI
  domain's test enable is caught outside the bench by `make test-enable`
  (in CI), which checks that all 132 clock gates pass their clock with
  `scan_en` high. `make prove-mutants` proves the other five equivalent
  to the RTL. Sign-off's count still has all six surviving, since its
  draw runs the bench alone.
- With a random two-state start (Verilator, seeds 2, 3, 5, 7 and 42), the
  covering assertions stop the run on the first or second `core_clk` edge,
  before the reset has passed its synchronizer (the ingress root gate, the
  old-sample gate and the AXI control gate). The bench and the four-state
  checks start from unknown or zero values and do not see it. The
  assertions were written for known violations from time 0 and were not
  changed.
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
the flow through global placement with its checks (unconstrained endpoints,
constraints that match nothing, macro legality, supplies, floorplan targets
and the floorplan check's own failing-input test), the covering proof, the
test-enable check, and `signoff run --early` on the placed database.

| target | what it makes |
|---|---|
| `make place` | synthesis, floorplan, power grid, scan replacement and stitching, placement, in `build/flow/` (`FLOW_OUT=` for another folder) |
| `make finish` | clock trees, routing with two rounds of repair on extracted parasitics, fill, the final database and the GDS |
| `make views` | the hand-off views: GDS, LEF, Liberty at the slow and fast corners (each written in a session of its own corner), netlist, SPEF at the maximum and minimum RC corners, SDC of each mode, with the abstract check and the comparison of the models with the block's own timing |
| `make top-check` | the abstract and its slow model placed and routed in an empty top with a TopMetal2 grid of its own |
| `make power-cts` | the power ratios and their split on the tree stage's netlist with placement parasitics, before routing |
| `make project-selftests` | each project check (scan shift, four-state, power ratios, power split, covering assertions, covering proof, test enables, mutant proofs' miters) run on a copy with a fault planted in it |
| `make prove-mutants` | the equivalence proofs of the surviving mutants, with the proofs that their miters rest on |
| `make signoff` | the flow to the views, the top check, the full `signoff run`, and the project's own checks (clock report with its skew targets, hold buffers, gated flops, TopMetal2, utilization, test-enable tree, top check, scan shift, four-state, power ratios, the power split, the covering proof, the test-enable check and the mutant proofs, which came after r23); every check runs, and the target fails at the end if any failed |

A sign-off run of another flow folder takes `-D flow=PATH`.

## Documents

- `doc/specification.rst`: the block's specification, with its floorplan and clocking.
- `doc/interface.rst`: ports, registers, record formats and the outcome where requests meet.
- `doc/design_review.rst`: the review findings and what covers each, and the surviving mutants.
- `doc/integration.rst`: what the chip top must provide and what it receives.
- `doc/release_notes.rst`: what releases 1.0 and 1.1 contain and what 1.1 changed, the commits and runs they rest on, and what is open.
- `runs/`: the table of runs and a record of each run that decided something.
