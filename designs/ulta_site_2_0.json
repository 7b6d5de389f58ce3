{
  "top": "ulta_site",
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
    "build/release_2_0/rtl/ulta_site.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.138,
      "target_ns": 8.138
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "ulta_site_tb",
    "files": [
      "build/release_2_0/model/ulta_model_pkg.sv",
      "build/release_2_0/tb/ulta_site_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=crc",
      "+test=overwrite",
      "+test=framing",
      "+test=disabled",
      "+test=enable",
      "+test=reset",
      "+test=ahead"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/release_2_0/model/ulta_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/ulta_site/config.mk",
    "sdc": [
      "constraints/ulta_site_func.sdc"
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
