# emr_demod

`emr_demod` is the coil-scan resonance demodulator of a battery-free EMR pen
digitizer. It takes 16 receive ADC channels of the analog front end (12-bit
samples at 2.25 MS/s), runs a 128-point sliding DFT over eight candidate
resonance bins (527 to 650 kHz) on every channel, tracks no-pen baselines, and
sends the controller MCU per-channel peaks, the pen frequency (tip pressure),
position and tilt as 64-bit records. It is one flat block on IHP SG13G2 at
144 MHz with eight SRAM macros and an AXI4-Lite register port.

![routed block](runs/emr_demod_layout.png)

The design is **not signed off**. RTL freeze is declared at commit `08bbbe5`
(doc/specification.rst, RTL freeze), with the outline below. The table gives
the latest figure of each target and the run that made it (`runs/runs.rst`).
Bench figures come from the twelve bench runs at commit `adbd7c2`. Layout
figures come from run r5, `make signoff` in an empty build folder with the
frozen RTL and the flow of commit `d2a0dd8`, whose full `signoff run`
(SIGNOFF OPEN) is recorded in `runs/signoff.csv`. The picture is r5's
routed layout.

| target | requirement | measured | run |
|---|---|---|---|
| bins per channel | 6 to 8 | 8 | bench `workload` |
| bin updates per sample period | 16 x BINS = 128 | 128 | bench `workload` |
| latency, last sample to last channel record | at most 144 cycles | 136 | bench `workload` |
| core_clk setup, slow corner, extracted | met at 6.944 ns | -1.663 ns, 45 of 11,524 endpoints (typical +1.478, fast +2.142) | r5 sign-off |
| hold, every corner and mode | met | +0.008 ns (fast) | r5 sign-off |
| recovery and removal | met | +0.936 ns (slow), +0.745 ns (fast) | r5 sign-off |
| clock-pin slew, typical corner | at most 150 ps | 134 ps | r5 sign-off |
| port skew | at most 0.5 ns | 0.703 ns (core_clk), 0.670 ns (axi_clk) | r5 sign-off |
| slew, load and fanout | within Liberty's limits | 2 slew and 14 load misses at the slow corner, no fanout miss | r5 sign-off |
| routing | no overflow, no violation | 0 overflow, 0 router violations, 0 antenna nets | r5 |
| DRC and LVS (kit decks) | clean | pass | r5 sign-off |
| static IR drop | at most 3% per rail | 0.128% | r5 sign-off |
| power, fine-scan workload | reported | 56.0 mW (34.8 mW in the SRAMs, 9.3 mW clock) | r5 sign-off |
| coarse / fine standard-cell power | at most 15% | 21.9% (clock 3.0 of 4.7 mW) | r5, own check |
| hover / fine standard-cell power | at most 40% | 33.0% | r5, own check |
| flops behind clock gates | at least 90% | 99.5% | r5, own check |
| SRAM clock lead over read registers | set by the tree | 0.55 to 0.71 ns slow, 0.24 to 0.31 ns fast | r5, own check |
| clock insertion and skew (registers) | reported | core_clk 2.16 to 3.50 ns slow (skew 1.35), axi_clk 2.72 to 3.48 ns | r5, own check |
| hold cells on SRAM inputs (R13) | reported | 131 cells on 524 inputs, 2,139 um2 | r5, own check |
| TopMetal2 | none | none | r5, own check |
| placed cells | about 32,000 | 39,787 (tree, repair and hold buffers included), 28,522 synthesized | r5 sign-off |
| outline | 1.7:1 at 53% starting utilization | die 1987.20 x 1190.70 um, core 1946.88 x 1145.34 um, 53.0% start, 63.3% final | r5 |
| coverage | at least 90% | 99.3% lines, 96.5% branches | r5 sign-off |
| mutants | 26 of 30, 14 of 20 | 30 of 30, 16 of 20 | r5 sign-off |

## What is closed and what is open

Closed:

- Specification, interface, review table and integration notes (`doc/`).
- Reference model and bench: all twelve runs pass; `signoff run --only
  lock,design,bench,coverage,mutants` passes, with 99.3% of lines and 96.5%
  of branches covered and 30 of 30 mutants caught over all modules (16 of 20
  in control logic; the four left change no output, doc/design_review.rst).
- RTL at full size (BINS = 8), frozen at `08bbbe5`.
- The whole flow from RTL to GDS and the hand-off views, run in CI through
  global placement with the floorplan check and `signoff run --early`.
- Scan: eight chains stitched by location, every scan port buffered, and a
  shift simulation through every chain on the final netlist.
- The routed block (r5): no overflow, no router or antenna violation, DRC,
  LVS, equivalence with the frozen RTL, gate-level simulation, crossings,
  IR drop and power pass in the full `signoff run`, with the hand-off views
  (GDS, LEF, Liberty at the slow and fast corners, netlist, SPEF, SDC).
- The project's own checks on r5: clock report (insertion, skew, SRAM
  leads, balance of the two trees), hold cells on SRAM inputs, gated flops,
  no TopMetal2, utilization, scan shift on the final netlist, the
  four-state reset check in Icarus. Each check's self-test rejects its
  planted fault (`make backend-selftests project-selftests`).

Open (each stands in `signoff/pending`):

- Setup at the slow corner misses by 1.663 ns on 45 endpoints. The worst
  paths run from the core reset synchronizer to the clock gates' test
  enables: the synchronizer is clocked 3.25 ns after the port, the root
  gates at the clock entry 0.8 to 1.5 ns after it. Typical and fast corners
  meet (+1.478 and +2.142 ns).
- Port skew is 0.703 ns on `core_clk` and 0.670 ns on `axi_clk` against
  0.5 ns, at the first flops of chains 6 and 7.
- Two slew and 14 load misses remain at the slow corner on long nets, most
  of them driven by register outputs and output port buffers.
- Coarse search takes 21.9% of fine-scan standard-cell power against 15%
  (own check, final netlist with parasitics; b02 read 24.2%). Of its
  4.7 mW, 3.0 mW is clock power. The tree builder added 235 delay buffers
  to balance latency, among them a chain of 19 in front of the 26 ungated
  flops, and those in front of the root gates run at the full rate. How
  the 3.0 mW splits among them has not been measured.
- The flow's own extraction reads the worst path 0.8 ns better than
  sign-off does (-0.855 against -1.663 ns), with about 11% less net
  capacitance, so its repair stops short. The repair rounds on extracted
  parasitics also string weak buffers below leaves of the built
  test-enable tree (run r6 ruled out buffer removal as the cause).
- Four mutants survive in control logic; we found no input that makes them
  change an output (doc/design_review.rst, Surviving mutants).

The records of these runs and of the trials that led to them are in
`runs/r5_trees_and_repair.rst`.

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
| `make views` | the hand-off views: LEF, Liberty at the slow and fast corners (each written in a session of its own corner), netlist, SPEF, SDC |
| `make signoff` | everything above, the full `signoff run`, and the project's own checks (clock report, hold buffers, gated flops, TopMetal2, utilization, scan shift, four-state, power ratios) |

A sign-off run of another flow folder takes `-D flow=PATH`.

## Documents

- `doc/specification.rst`: the block's specification, with its floorplan and clocking.
- `doc/interface.rst`: ports, registers, record formats and the outcome where requests meet.
- `doc/design_review.rst`: the review findings and what covers each, and the surviving mutants.
- `doc/integration.rst`: what the chip top must provide and what it receives.
- `runs/`: the table of runs and a record of each run that decided something.
