# emr_demod

`emr_demod` is the coil-scan resonance demodulator of a battery-free EMR pen
digitizer. It takes 16 receive ADC channels of the analog front end (12-bit
samples at 2.25 MS/s), runs a 128-point sliding DFT over eight candidate
resonance bins (527 to 650 kHz) on every channel, tracks no-pen baselines, and
sends the controller MCU per-channel peaks, the pen frequency (tip pressure),
position and tilt as 64-bit records. It is one flat block on IHP SG13G2 at
144 MHz with eight SRAM macros and an AXI4-Lite register port.

![routed block](runs/emr_demod_layout.png)

**Release 1.0** stands at commit `ea4eac7` (RTL of `1a9ee61`, flow of
`9b912d3`). Its release run r16 is `make signoff` in an empty build folder of
a clean clone at that commit: the full `signoff run` ended SIGNOFF PASS, and
`signoff run --release` on its result ended SIGNOFF PASS as well (29
checks; the locked limits were compared by `signoff lock` in the project
checkout, LOCK PASS). Every check of the `signoff` command is signed off. One of the project's own targets is
open and stands in `signoff/pending`: coarse search takes 17.5% of
fine-scan standard-cell power against the specification's 15%, after three
recorded attempts; what limits it is the full-rate clock trunk
(`runs/r14_closure.rst`). The release notes are in `doc/release_notes.rst`.
The RTL was frozen at commit `08bbbe5` and changed twice since, for
sign-off's setup check at `33a5dbb` (review finding S7) and for its crossings
check at `1a9ee61` (finding S8; doc/specification.rst, RTL freeze). The table
gives every target against the figure of r16 (the bench rows from the bench
runs of the same sign-off run); the picture is r16's routed layout.

| target | requirement | measured | run |
|---|---|---|---|
| bins per channel | 6 to 8 | 8 | r16, bench `workload` |
| bin updates per sample period | 16 x BINS = 128 | 128 | r16, bench `workload` |
| latency, last sample to last channel record | at most 144 cycles | 136 | r16, bench `workload` |
| core_clk setup, slow corner, extracted | met at 6.944 ns | +0.054 ns (typical +1.343, fast +2.048) | r16 sign-off |
| hold, every corner and mode | met | +0.069 ns (fast) | r16 sign-off |
| flow's extraction against sign-off | within 0.139 ns (setup), 0.025 ns (hold) | +0.075 against +0.054 ns, +0.069 against +0.069 ns | r16 |
| clock-pin slew, typical corner | at most 150 ps | 72 ps | r16 sign-off |
| port skew | at most 0.5 ns | 0.265 ns (core_clk), 0.082 ns (axi_clk) | r16 sign-off |
| slew, load and fanout | within Liberty's limits | no miss | r16 sign-off |
| reset synchronizers (crossings) | first stage feeds one flop | pass | r16 sign-off |
| routing | no overflow, no violation | 0 overflow, 0 router violations, 0 antenna nets | r16 |
| DRC and LVS (kit decks) | clean | pass | r16 sign-off |
| static IR drop | at most 3% per rail | 0.122% (VSS), 0.097% (VDD) | r16 sign-off |
| power, fine-scan workload | reported | 55.0 mW (34.8 mW in the SRAMs, 8.0 mW clock) | r16 sign-off |
| coarse / fine standard-cell power | at most 15% | 17.5% (missed, three attempts) | r16, own check |
| hover / fine standard-cell power | at most 40% | 29.2% | r16, own check |
| flops behind clock gates | at least 90% | 99.5% | r16, own check |
| clock skew, slow corner | core_clk 0.80 ns, axi_clk 0.50 ns (specification) | 0.691 ns, 0.160 ns | r16, own check |
| SRAM clock lead over read registers | 0.3 to 0.8 ns slow, positive fast | 0.60 to 0.73 ns slow, 0.23 to 0.27 ns fast | r16, own check |
| hold cells on SRAM inputs | at most one per input (524) | 218 | r16, own check |
| test enables on their built tree | every gate | 128 of 128 | r16, own check |
| TopMetal2 | none | none | r16, own check |
| abstract at an empty top | placed and routed clean | 433 of 433 pins, no overflow, no violation, no TM2.bR marker | r16, own check |
| scan shift on the final netlist | every chain shifts | 8 chains, 5,377 flops | r16, own check |
| placed cells | about 32,000 | 40,540 (tree, repair and hold buffers included), 28,793 synthesized | r16 sign-off |
| outline | 1.7:1 at 53% starting utilization | die 1987.20 x 1190.70 um, core 1946.88 x 1145.34 um, 53.0% start, 63.5% final | r16 |
| coverage | at least 90% | 99.3% lines, 96.5% branches | r16 sign-off |
| mutants | 85% of all, 70% of control | 29 of 30, 16 of 20 | r16 sign-off |

## What is closed and what is open

Closed (signed off by `signoff run` and `signoff run --release` on r16):

- Specification, interface, review table, integration notes and release
  notes (`doc/`).
- Reference model and bench: all twelve runs pass, with 99.3% of lines and
  96.5% of branches covered.
- RTL at full size (BINS = 8).
- The whole flow from RTL to GDS and the hand-off views (GDS, LEF, Liberty at
  the slow and fast corners, netlist, SPEF at the maximum and minimum RC
  corners, SDC of each mode), run in CI through global placement with the
  floorplan check and `signoff run --early`. The views are checked
  (`check_abstract`, and `compare_liberty` against the block's own timing:
  within 1 ps once uncertainty and derates are taken off) and the abstract
  is placed and routed in an empty top (`make top-check`).
- Every check of the `signoff` command on r16: setup and hold at every
  corner and mode, port skew, clock slew, electrical limits, crossings,
  DRC, LVS, equivalence, the RTL comparison, gate-level simulation, IR drop,
  power, routing, antennas, the bench, coverage, mutants and the record of
  the figures. The flow's own final report agrees with sign-off within
  0.03 ns.
- The project's own checks on r16: the clock report with its skew targets,
  hold cells on SRAM inputs, gated flops, no TopMetal2, utilization, the
  test-enable tree, scan shift on the final netlist, the four-state reset
  check in Icarus, the abstract at an empty top, the hover-search power
  ratio. Each check's self-test rejects its planted fault (`make
  backend-selftests project-selftests top-check-selftest
  selftest-power-split`).

Open:

- Coarse search takes 17.5% of fine-scan standard-cell power against 15%
  (`signoff/pending`). Three attempts are recorded: r10 removed the
  full-rate delay buffers above the clock gates (21.9% to 18.3%), r14 let
  neighbouring free-running registers share delay chains and trimmed the
  SRAM clock taps with delay cells (18.6% to 17.5%), and r15 sized the
  trunk's buffers to their load (17.0%, dropped, since the `core_clk` skew
  then missed its target at 0.840 ns). The trunk from the clock entry to the
  19 root gates across the die takes 0.63 mW of coarse search's 3.58 mW by
  itself, while 15% would need the whole full-rate clock under about
  0.47 mW.
- One mutant survives over all modules (`scan_en` stuck at 0 in the AXI
  domain's test enable; no bench run raises `scan_en`), and four in control
  logic change no output (doc/design_review.rst, Surviving mutants).

The records of the closure runs are `runs/r10_closure.rst`,
`runs/r11_closure.rst` and `runs/r14_closure.rst`, with the release run's
worst paths in `runs/r16_worst_paths.rst`; r5's state is in
`runs/r5_trees_and_repair.rst`, `runs/r5_power_split.rst` and
`runs/r5_top_check.rst`, and `runs/r7_clock_branches.rst` records the
clock-branch trials.

## Building and testing

The project needs the installed `signoff` command (the project's sign-off),
Yosys with `read_slang`, OpenROAD with OpenSTA, Verilator, Icarus Verilog,
KLayout and the IHP SG13G2 kit in `$PDK_ROOT`, with the OpenROAD flow
platform files in `$FLOW_HOME`. The test command, which CI runs through
`.ci/run`, is:

    make ci

It runs `signoff run signoff/emr_demod.toml --only lock,design,bench,coverage,mutants`,
the flow through global placement with its checks (unconstrained endpoints,
constraints that match nothing, macro legality, supplies, floorplan targets
and the floorplan check's own failing-input test), and `signoff run --early`
on the placed database.

| target | what it makes |
|---|---|
| `make place` | synthesis, floorplan, power grid, scan replacement and stitching, placement, in `build/flow/` (`FLOW_OUT=` for another folder) |
| `make finish` | clock trees, routing with two rounds of repair on extracted parasitics, fill, the final database and the GDS |
| `make views` | the hand-off views: GDS, LEF, Liberty at the slow and fast corners (each written in a session of its own corner), netlist, SPEF at the maximum and minimum RC corners, SDC of each mode, with the abstract check and the comparison of the models with the block's own timing |
| `make top-check` | the abstract and its slow model placed and routed in an empty top with a TopMetal2 grid of its own |
| `make signoff` | everything above, the full `signoff run`, and the project's own checks (clock report with its skew targets, hold buffers, gated flops, TopMetal2, utilization, test-enable tree, top check, scan shift, four-state, power ratios and the power split); every check runs, and the target fails at the end if any failed |

A sign-off run of another flow folder takes `-D flow=PATH`.

## Documents

- `doc/specification.rst`: the block's specification, with its floorplan and clocking.
- `doc/interface.rst`: ports, registers, record formats and the outcome where requests meet.
- `doc/design_review.rst`: the review findings and what covers each, and the surviving mutants.
- `doc/integration.rst`: what the chip top must provide and what it receives.
- `doc/release_notes.rst`: what release 1.0 contains, the commit and runs it rests on, and what is open.
- `runs/`: the table of runs and a record of each run that decided something.
