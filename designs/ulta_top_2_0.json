{
  "top": "ulta_top",
  "files": [
    "build/release_2_0/rtl/ulta_pkg.sv",
    "build/release_2_0/rtl/ulta_reset_sync.sv",
    "build/release_2_0/rtl/ulta_clock_gate.sv",
    "build/release_2_0/rtl/ulta_sram_512x32.sv",
    "build/release_2_0/rtl/ulta_crc16.sv",
    "build/release_2_0/rtl/ulta_deframer.sv",
    "build/release_2_0/rtl/ulta_write_side.sv",
    "build/release_2_0/rtl/ulta_slot_table.sv",
    "build/release_2_0/rtl/ulta_queue.sv",
    "build/release_2_0/rtl/ulta_read_side.sv",
    "build/release_2_0/rtl/ulta_farrow.sv",
    "build/release_2_0/rtl/ulta_site.sv",
    "build/release_2_0/rtl/ulta_sync.sv",
    "build/release_2_0/rtl/ulta_sram_256x32.sv",
    "build/release_2_0/rtl/ulta_phy_if.sv",
    "build/release_2_0/rtl/ulta_timeline.sv",
    "build/release_2_0/rtl/ulta_lane_pipe.sv",
    "build/release_2_0/rtl/ulta_sample_pipe.sv",
    "build/release_2_0/rtl/ulta_axi_slave.sv",
    "build/release_2_0/rtl/ulta_axi_bridge.sv",
    "build/release_2_0/rtl/ulta_regfile.sv",
    "build/release_2_0/rtl/ulta_corr_lane.sv",
    "build/release_2_0/rtl/ulta_correlator.sv",
    "build/release_2_0/rtl/ulta_capture.sv",
    "build/release_2_0/rtl/ulta_divider.sv",
    "build/release_2_0/rtl/ulta_peak.sv",
    "build/release_2_0/rtl/ulta_loop_filter.sv",
    "build/release_2_0/rtl/ulta_corr_engine.sv",
    "build/release_2_0/rtl/ulta_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.138,
      "target_ns": 8.138
    },
    {
      "port": "clk_axi",
      "period_ns": 16.276,
      "target_ns": 16.276
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "s_axi_aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ulta_top_tb",
    "files": [
      "build/release_2_0/model/ulta_model_pkg.sv",
      "build/release_2_0/tb/ulta_top_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=crc",
      "+test=queue",
      "+test=lane_loss",
      "+test=edge",
      "+test=limits",
      "+test=noise",
      "+test=threshold",
      "+test=loop_settings",
      "+test=core_reset",
      "+test=axi_reset",
      "+test=lock_lost"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/release_2_0/model/ulta_model_pkg.sv",
  "macros": [
    "rxphy_x4",
    "ulta_site",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/ulta_top/config.mk",
    "sdc": [
      "constraints/ulta_top_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
