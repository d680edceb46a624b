{
  "top": "dinard_mps",
  "files": [
    "rtl/mps_sync.sv",
    "rtl/mps_reset_sync.sv",
    "rtl/mps_clock_mux.sv",
    "rtl/mps_clock_gate.sv",
    "rtl/mps_occ.sv",
    "rtl/mps_sram_2p512x32.sv",
    "rtl/mps_sram_1p64x64.sv",
    "rtl/mps_sram_1p256x32.sv",
    "rtl/mps_sram_1p256x64.sv",
    "rtl/mps_coil_pipe.sv",
    "rtl/mps_capture.sv",
    "rtl/mps_ring.sv",
    "rtl/mps_regfile.sv",
    "rtl/mps_sincos.sv",
    "rtl/mps_refgen.sv",
    "rtl/mps_csa_tree.sv",
    "rtl/mps_mixer_lane.sv",
    "rtl/mps_mixer.sv",
    "rtl/mps_log2.sv",
    "rtl/mps_cordic_vec.sv",
    "rtl/mps_estimator.sv",
    "rtl/mps_divider.sv",
    "rtl/mps_report_fifo.sv",
    "rtl/mps_tracker.sv",
    "rtl/dinard_mps.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.8125,
      "target_ns": 7.8125
    },
    {
      "port": "afe_clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "ring_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    },
    {
      "port": "scan_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "afe_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mps_tb",
    "files": [
      "model/mps_model_pkg.sv",
      "tb/mps_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=reset_core",
      "+test=reset_afe",
      "+test=reset_ring",
      "+test=reset_all",
      "+test=window_errors",
      "+test=report_drop",
      "+test=ring_collide",
      "+test=long_core_reset",
      "+test=coil",
      "+test=occ",
      "+test=reset_sweep"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/mps_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_max_update_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
