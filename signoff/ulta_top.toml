# ============================================================================
# ulta_top.toml: sign-off configuration of the ulta_top level
# ============================================================================

include = "signoff/ulta_top.limits.toml"
design  = "designs/ulta_top.json"
patience = 4

[files]
synth = "build/ulta_top/results/ihp-sg13g2/ulta_top/base/1_2_yosys.v"
odb   = "build/ulta_top/results/ihp-sg13g2/ulta_top/base/6_final.odb"
gds   = "build/ulta_top/results/ihp-sg13g2/ulta_top/base/6_final.gds"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "rxphy_x4"
lef   = "views/rxphy_x4/rxphy_x4.lef"
lib   = { slow = "views/rxphy_x4/rxphy_x4_slow_1p08V_125C.lib", typical = "views/rxphy_x4/rxphy_x4_typ_1p20V_25C.lib", fast = "views/rxphy_x4/rxphy_x4_fast_1p32V_m40C.lib" }
model = ["views/rxphy_x4/rxphy_lanes_pkg.sv", "views/rxphy_x4/rxphy_x4_model.sv"]

[[macro]]
name = "ulta_site"
lef  = "build/ulta_site/views/ulta_site.lef"
gds  = "build/ulta_site/results/ihp-sg13g2/ulta_site/base/6_final.gds"
lib  = { slow = "build/ulta_site/views/ulta_site_slow.lib", typical = "build/ulta_site/views/ulta_site_typ.lib", fast = "build/ulta_site/views/ulta_site_fast.lib" }

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/ulta_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ulta_top_shift.sdc"]

[[timing.analog_port]]
name   = ["rx_p*", "rx_n*"]
reason = "serial lanes run straight to the PHY's analog pins"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and the top's chains are added by the flow after synthesis"

# ----------------------------------------------------------------------------
# Generated views
# ----------------------------------------------------------------------------

# make phy-views writes these from scripts/make_phy_views.py
[[rebuilt]]
committed = "views/rxphy_x4/*.lef"
built     = "build/phy_views/generated/*.lef"

[[rebuilt]]
committed = "views/rxphy_x4/*.lib"
built     = "build/phy_views/generated/*.lib"
