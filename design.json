{
  "top": "ntn_sync_engine",
  "files": [
    "rtl/sync_bit.sv",
    "rtl/toggle_sync.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_512x64.sv",
    "rtl/sram_256x32.sv",
    "rtl/sine_cosine_table.sv",
    "rtl/complex_multiplier.sv",
    "rtl/precomp_rotator.sv",
    "rtl/subcarrier_extractor.sv",
    "rtl/re_buffer.sv",
    "rtl/doppler_predictor.sv",
    "rtl/gnss_timebase.sv",
    "rtl/search_controller.sv",
    "rtl/correlator_lane.sv",
    "rtl/ramp_rotator.sv",
    "rtl/bank_crossbar.sv",
    "rtl/accumulator_bank.sv",
    "rtl/peak_tracker.sv",
    "rtl/result_port.sv",
    "rtl/capture_sequencer.sv",
    "rtl/ahb_regs.sv",
    "rtl/ntn_sync_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.14,
      "target_ns": 8.14
    },
    {
      "port": "hclk",
      "period_ns": 20.833,
      "target_ns": 20.833
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ntn_sync_engine_tb",
    "files": [
      "tb/bench_pkg.sv",
      "tb/case_files.sv",
      "tb/ahb_master.sv",
      "tb/sample_port.sv",
      "tb/result_consumer.sv",
      "tb/ntn_sync_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=cases +seed=1",
      "+test=nco_load",
      "+test=ahb",
      "+test=commit_sweep",
      "+test=result_port +seed=1",
      "+test=reset_clk +seed=1",
      "+test=reset_ahb +seed=2",
      "+test=reset_both +seed=3",
      "+test=reset_sweep",
      "+test=continuous",
      "+test=short_capture"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/ntnmodel/engine.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}