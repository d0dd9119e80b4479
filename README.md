# emr_demod

`emr_demod` is the coil-scan resonance demodulator of a battery-free EMR pen
digitizer. It takes 16 receive ADC channels of the analog front end (12-bit
samples at 2.25 MS/s), runs a 128-point sliding DFT over eight candidate
resonance bins (527 to 650 kHz) on every channel, tracks no-pen baselines, and
sends the controller MCU per-channel peaks, the pen frequency (tip pressure),
position and tilt as 64-bit records. It is one flat block on IHP SG13G2 at
144 MHz with eight SRAM macros and an AXI4-Lite register port.

![placed block](runs/emr_demod_layout.png)

The design is **not signed off**. RTL freeze is declared at commit `08bbbe5`
(doc/specification.rst, RTL freeze), with the outline below. The table gives
the latest figure of each target and the run that made it (`runs/runs.rst`):
bench figures come from the twelve bench runs on `08bbbe5`, layout figures
from run r4 (frozen RTL, commit `74e77e5`) and from b02, the only layout so
far that has been through a full `signoff run` (RTL of `8ae87bc`, before the
freeze). The picture is r4's placement.

| target | requirement | measured | run |
|---|---|---|---|
| bins per channel | 6 to 8 | 8 | bench `workload` |
| bin updates per sample period | 16 x BINS = 128 | 128 | bench `workload` |
| latency, last sample to last channel record | at most 144 cycles | 136 | bench `workload` |
| core_clk setup, slow corner | met at 6.944 ns | 0.000 ns placed (ideal clocks), -0.344 after the tree, -2.64 at global routing, -2.34 after the extracted repair round | r4, T4 |
| hold, fast corner | met | +0.013 ns after the tree, -0.105 at global routing | r4 |
| detailed routing | no violation | 0 router violations, 0 antenna violations | r4 |
| DRC and LVS (kit decks) | clean | pass | b02 |
| static IR drop | at most 3% per rail | VSS 0.154%, VDD 0.080% | b02 |
| coarse / fine standard-cell power | at most 15% | 14.4% (synthesized netlist), 24.2% (b02 final netlist) | own check |
| hover / fine standard-cell power | at most 40% | 27.0% (synthesized netlist), 35.3% (b02 final netlist) | own check |
| flops behind clock gates | at least 90% | 99.5% | b02 |
| placed cells | about 32,000 | 34,940 (repair buffers included) | r4 |
| outline | 1.7:1 at 53% starting utilization | die 1987.20 x 1190.70 um, core 1946.88 x 1145.34 um, 52.98% | r3, r4 |

## What is closed and what is open

Closed:

- Specification, interface, review table and integration notes (`doc/`).
- Reference model and bench: all twelve runs pass; `signoff run --only
  lock,design,bench,coverage,mutants` passes (coverage and mutants above
  their bars).
- RTL at full size (BINS = 8), frozen at `08bbbe5`.
- Flow through placement with the floorplan check, run in CI with
  `signoff run --early`, which passes sdc, constrained and exceptions.
- Scan insertion (eight chains, shift-simulated with the outputs held low),
  the four-state check in Icarus, and the power-ratio check.

Open (each stands in `signoff/pending`):

- Setup after routing is not closed. r4 meets at placement but reads
  -2.64 ns at global routing, where the flow skips setup repair (it runs only
  within 1 ns). The paths have not been read yet.
- The clock tree breaks the kit's fanout limit below the clock gates (32
  against 8) and the 150 ps clock slew at the typical corner (b02).
- Coarse search power on the final netlist: the clock trunk above the root
  gates is built from `sg13g2_buf_16` and runs at full rate.
- r4's route stage was run from an intermediate copy of `flow/route.tcl`
  that crashed OpenROAD (`grt::GlobalRouter::addDirtyNet`), because it made
  buffers before `global_route -start_incremental`. The committed script
  makes them inside the incremental session; it routed a copy of r4's tree
  database (T4) with no overflow and no router violation, and after the
  extracted repair round setup reads -2.34 ns. Long nets that detour around
  the SRAM rows load their drivers three to four times the estimate, so the
  next step is placement (channel regions for the middle-channel units).
- No full `signoff run` of the frozen RTL's layout yet, so `rtl`, `record`
  and the layout checks stand on b02.
- Mutant survivors that still want better tests: the divider's busy term, a
  clock pin inversion inside the records' gates, the reload root-gate enable,
  a lost reset on readout pipeline valid bits, one lane entry bit.

## Building and testing

The project needs the installed `signoff` command (the project's sign-off),
Yosys with `read_slang`, OpenROAD with OpenSTA, Verilator, KLayout and the
IHP SG13G2 kit in `$PDK_ROOT`, with the OpenROAD flow platform files in
`$FLOW_HOME`. The test command, which CI runs through `.ci/run`, is:

    make ci

It runs `signoff run signoff/emr_demod.toml --only lock,design,bench,coverage,mutants`,
the flow through global placement with its checks (unconstrained endpoints,
constraints that match nothing, macro legality, supplies, floorplan targets
and the floorplan check's own failing-input test), and `signoff run --early`
on the placed database.

| target | what it makes |
|---|---|
| `make place` | synthesis, floorplan, power grid, scan replacement and stitching, placement, in `build/flow/` (`FLOW_OUT=` for another folder) |
| `make finish` | clock trees, routing, fill, the final database and the GDS |
| `make views` | the hand-off views: LEF, Liberty at the slow and fast corners, netlist, SPEF, SDC |
| `make signoff` | everything above, the full `signoff run`, and the project's own checks (clock report, hold buffers, gated flops, TopMetal2, utilization, scan shift, four-state, power ratios) |

## Documents

- `doc/specification.rst`: the block's specification, with its floorplan and clocking.
- `doc/interface.rst`: ports, registers, record formats and the outcome where requests meet.
- `doc/design_review.rst`: the review findings and what covers each.
- `doc/integration.rst`: what the chip top must provide and what it receives.
- `runs/`: the table of runs and a record of each run that decided something.
