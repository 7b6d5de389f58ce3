{
  "top": "ulta_site",
  "files": [],
  "inc": [],
  "clocks": [{"port": "clk_core", "period_ns": 8.138, "target_ns": 8.138}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {"top": "ulta_site_tb", "files": [], "inc": [], "data": [], "seconds": 40,
            "plusargs": []},
  "spec": "doc/specification.rst",
  "model": "model/ulta_model_pkg.sv",
  "macros": ["RM_IHPSG13_1P_512x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/ulta_site/config.mk", "sdc": ["constraints/ulta_site_func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
