{
  "top": "emr_demod",
  "files": [
    "rtl/emr_clock_gate.sv",
    "rtl/emr_reset_sync.sv",
    "rtl/emr_sram_delay.sv",
    "rtl/emr_sram_state.sv",
    "rtl/emr_sram_spectrum.sv",
    "rtl/emr_ingress.sv",
    "rtl/emr_twiddle.sv",
    "rtl/emr_dft_lane.sv",
    "rtl/emr_readout.sv",
    "rtl/emr_divider.sv",
    "rtl/emr_freq_tracker.sv",
    "rtl/emr_position.sv",
    "rtl/emr_spectrum_store.sv",
    "rtl/emr_sequencer.sv",
    "rtl/emr_axi_frontend.sv",
    "rtl/emr_version_tie.sv",
    "rtl/emr_registers.sv",
    "rtl/emr_records.sv",
    "rtl/emr_demod.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 6.944, "target_ns": 6.944},
    {"port": "axi_clk", "period_ns": 13.888, "target_ns": 13.888}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "axi_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "emr_demod_tb",
    "files": ["tb/emr_demod_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=hover",
      "+test=coarse",
      "+test=resets",
      "+test=selection",
      "+test=baseline",
      "+test=edges",
      "+test=commit,commit_realign,commit_phase63",
      "+test=backpressure",
      "+test=idle",
      "+test=strobe,strobe_stray",
      "+test=sbaccess,axi_reset_register"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/emr_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {"config": "Makefile", "sdc": ["constraints/emr_demod.sdc"]},
  "goal": {"figure": "bench_latency_cycles", "claimed": 136},
  "lineage": {"kind": "own", "documents": []}
}
