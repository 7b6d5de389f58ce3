{
  "top": "ulta_site",
  "files": [
    "rtl/ulta_pkg.sv",
    "rtl/ulta_reset_sync.sv",
    "rtl/ulta_clock_gate.sv",
    "rtl/ulta_sram_512x32.sv",
    "rtl/ulta_crc16.sv",
    "rtl/ulta_deframer.sv",
    "rtl/ulta_write_side.sv",
    "rtl/ulta_slot_table.sv",
    "rtl/ulta_queue.sv",
    "rtl/ulta_read_side.sv",
    "rtl/ulta_farrow.sv",
    "rtl/ulta_site.sv"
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
      "model/ulta_model_pkg.sv",
      "tb/ulta_site_tb.sv"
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
      "+test=reset",
      "+test=ahead"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ulta_model_pkg.sv",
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
