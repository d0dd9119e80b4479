# emr_demod

`emr_demod` is the coil-scan resonance demodulator of a battery-free EMR pen
digitizer. It takes 16 receive ADC channels of the analog front end (12-bit
samples at 2.25 MS/s), runs a 128-point sliding DFT over eight candidate
resonance bins (527 to 650 kHz) on every channel, tracks no-pen baselines, and
sends the controller MCU per-channel peaks, the pen frequency (tip pressure),
position and tilt as 64-bit records. It is one flat block on IHP SG13G2 at
144 MHz with eight SRAM macros and an AXI4-Lite register port.

![routed block, release run r26](runs/emr_demod_layout.png)

**Release 1.2** is at commit `2aa851c`, and **it is not signed off**.
Its release run r26 is `make signoff` in an empty build folder of a clean
clone at that commit. Release 1.2 adds 67 spare cell clusters, an ID
version field driven by tie cells, and a metal-only ECO stage (`make eco`).
The function, the bench and the latency are unchanged from 1.1.

r26's `signoff run` failed two checks, both listed in `signoff/pending`:
- setup, by 0.027 ns on one root-gate enable;
- `core_clk` port skew, 0.731 ns against 0.5.

The project's clock report also misses the specification's `core_clk` skew target: 1.257 ns against 0.80. The cause is the SB gate's branch in the register block, which arrives late once the spares stand in the layout before the tree is built (`runs/d1_spares.rst`, `runs/r26_release_1_2.rst`).

Release 1.1, at commit `161803f`, stays the signed-off release. Its release run is r22, repeated by r23 (`doc/release_notes.rst`).

The table gives every target against r26's figures. The bench rows come from the bench runs of the same sign-off run. The pictures show r26's routed layout, and its spare clusters in `runs/emr_demod_spares.png`.

| target | requirement | measured | run |
|---|---|---|---|
| bins per channel | 6 to 8 | 8 | r26, bench `workload` |
| bin updates per sample period | 16 x BINS = 128 | 128 | r26, bench `workload` |
| latency, last sample to last channel record | at most 144 cycles | 136 | r26, bench `workload` |
| core_clk setup, slow corner, extracted | met at 6.944 ns | **-0.027 ns, 1 of 11,536 endpoints (open)**; 1.1: +0.039 | r26 sign-off |
| hold, every corner and mode | met | met; flow's final report +0.054 ns (fast) | r26 sign-off |
| port skew | at most 0.5 ns | **0.731 ns core_clk at the slow corner (open)**; 1.1: 0.469 | r26 sign-off |
| slew, load and fanout | within Liberty's limits | no miss | r26 sign-off |
| reset synchronizers (crossings) | first stage feeds one flop | pass | r26 sign-off |
| routing, antennas | no violation | pass | r26 sign-off |
| static IR drop | at most 3% per rail | pass | r26 sign-off |
| clock skew, slow corner | core_clk 0.80 ns, axi_clk 0.50 ns (specification) | **1.257 ns (open)**, 0.455 ns | r26 layout, clock report of e1 (same untouched nets) |
| coarse / fine standard-cell power | at most 15% | 14.8% at the tree stage; final not measured | r25 tree stage |
| hover / fine standard-cell power | at most 40% | 26.9% at the tree stage | r25 tree stage |
| spare clusters | about 60 on a 150 um grid | 67 clusters, 1,480 cells, all in place at every stage | r26 |
| free loads for a spare flop | one on each reset net and clock leaf | reset nets all; clock leaves 1,282 of 1,301 | r26 flow report |
| version field | one tie cell per bit, 0x01 | 8 tie cells, reads 0x01 | r26 netlist, bench |
| metal-only ECO, version re-tie (e1) | SIGNOFF PASS on its own configuration | 2 re-ties, 4 nets rerouted, 41,081 untouched nets identical; inherits r26's misses | e1 |
| metal-only ECO, late fix (e2) | SIGNOFF PASS on its own configuration | **patch of 1 flop and 14 gates proved, not routed (DRT-1231 beside held clock wiring), listed miss** | e2 |
| coverage | at least 90% | pass | r26 sign-off |
| mutants | 85% of all, 70% of control | pass | r26 sign-off |
| outline | 1.7:1 at 53% starting utilization | die 1987.20 x 1190.70 um, as 1.1 | r26 |

## What is closed and what is open

Release 1.2, closed:

- The version field comes from one tie cell a bit (`u_version`). Synthesis
  and the flow keep the cells under their RTL names, and a re-tie is a net
  edit (e1).
- The spares stage places 67 clusters in free sites after detailed
  placement, before the tree, without moving a logic cell, and every later
  stage checks that they are all still in place. The constrained check,
  the floorplan and chain check, the scan-shift trace, the gated-flop
  figure and the power split set apart `spare_*` by name. `make
  check-spares` and `make check-spares-selftest` run in CI, and the
  self-tests plant an unclocked, unchained functional flop beside the
  spares.
- The covering assertions hold from a random two-state start. `make
  covering-random-start` (in CI) runs every bench run at five seeds, and
  its self-test plants two faults. On release 1.1 the resets run fired at
  168 of 300 seeds with Verilator 5.046. `make selftest-covering` still
  catches 92 of 92 planted faults, and the synthesized netlist is
  unchanged.
- `make eco ECO=NAME` runs the metal-only ECO stage. On r26, e1 (the
  version re-tie) changed 4 nets and only Metal2 to Metal4 and Via1 to
  Via3. Every cell, pin and untouched net was left as released.
- r26's `signoff run` passed design, size, structure, placement, bench,
  antenna, grid, crossings, coverage, parasitics, electrical, corners,
  equivalence, gate-level simulation, exceptions, constrained, sdc, macros,
  routing, power, IR drop, mutants, the RTL comparison and LVS.

Release 1.2, open:

- Setup misses by 0.027 ns on one root-gate enable.
- `core_clk` port skew is 0.731 ns against 0.5.
- `core_clk` skew is 1.257 ns against 0.80. The SB gate's branch arrives
  late in d1 and r26 alike. Building clock leaves at seven (d1) or eight
  (r26) made no difference. Two attempts have missed, and the fixes not
  yet tried are listed in `runs/r26_release_1_2.rst`.
- SB_S's clock lead is 0.258 ns at the slow corner, against 0.3 to 0.8.
- e2, the late-fix trial, is a listed miss. Its patch (one flop and 14
  gates) was proved and found spares within reach. It did not route: the
  router found no access point to a load pin of a net that the patch reads,
  next to held clock wiring, which the stage never releases.
  (`runs/e2_pen_seen.rst`).
- e1 cannot end SIGNOFF PASS, because it inherits r26's misses.
- Clock leaves keep a free load on 1,282 of 1,301 nets, not on every one
  as the plan asked. The skew trim needs the eighth load on the other 19.
- A used spare flop is not stitched into a scan chain.
- Not finished when this was written: the checks of r26's `signoff run`
  after LVS and the RTL comparison (both passed), such as DRC and the
  record, `signoff run --release`, and
  `make signoff`'s project checks. Because of that, the final coarse/fine
  and hover/fine ratios of 1.2 are not measured. `runs/signoff.csv` and
  the hand-off views named in the integration notes are still r22's.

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
the flow through global placement with its checks (unconstrained endpoints,
constraints that match nothing, macro legality, supplies, floorplan targets
and the floorplan check's own failing-input test), the flow on to the
spares stage with the constrained and floorplan checks and their self-test
there, the covering proof, the covering assertions from random two-state
starts, the test-enable check, and `signoff run --early` on the placed
database. On a clean clone with other jobs on the machine it took 16
minutes.

| target | what it makes |
|---|---|
| `make place` | synthesis, floorplan, power grid, scan replacement and stitching, placement, in `build/flow/` (`FLOW_OUT=` for another folder) |
| `make spares` | the spare clusters in free sites after scan, with `make check-spares` and its self-test |
| `make finish` | clock trees, routing with two rounds of repair on extracted parasitics, fill, the final database and the GDS |
| `make views` | the hand-off views: GDS, LEF, Liberty at the slow and fast corners (each written in a session of its own corner), netlist, SPEF at the maximum and minimum RC corners, SDC of each mode, with the abstract check and the comparison of the models with the block's own timing |
| `make top-check` | the abstract and its slow model placed and routed in an empty top with a TopMetal2 grid of its own |
| `make power-cts` | the power ratios and their split on the tree stage's netlist with placement parasitics, before routing |
| `make project-selftests` | each project check (scan shift, four-state, power ratios, power split, covering assertions, covering proof, test enables, mutant proofs' miters) run on a copy with a fault planted in it |
| `make covering-random-start` | every bench run from random two-state starts at five seeds, with the covering assertions active |
| `make eco ECO=NAME` | the metal-only ECO of `eco/NAME/patch.diff` on the released database (`RELEASE_FLOW=`, default `build/flow`), in `build/eco/NAME/`, and its sign-off run on `signoff/emr_demod_eco.toml`; `make eco-selftest` and `make eco-patch-selftest` plant faults against its comparison, spare check and patch proof |
| `make prove-mutants` | the equivalence proofs of the surviving mutants, with the proofs that their miters rest on |
| `make signoff` | the flow to the views, the top check, the full `signoff run`, and the project's own checks (clock report with its skew targets, hold buffers, gated flops, TopMetal2, utilization, test-enable tree, top check, scan shift, four-state, power ratios, the power split, the covering proof, the test-enable check, the mutant proofs and the covering assertions from random starts); every check runs, and the target fails at the end if any failed |

A sign-off run of another flow folder takes `-D flow=PATH`.

## Documents

- `doc/specification.rst`: the block's specification, with its floorplan and clocking.
- `doc/interface.rst`: ports, registers, record formats and the outcome where requests meet.
- `doc/design_review.rst`: the review findings and what covers each, and the surviving mutants.
- `doc/integration.rst`: what the chip top must provide and what it receives.
- `doc/release_notes.rst`: what releases 1.0, 1.1 and 1.2 contain and what each changed, the commits and runs they rest on, and what is open.
- `runs/`: the table of runs and a record of each run that decided something.
