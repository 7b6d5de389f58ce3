# ============================================================================
# ulta_site.common.toml: partition settings shared by both releases
# ============================================================================

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/ulta_site_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ulta_site_shift.sdc"]

# ----------------------------------------------------------------------------
# Partition budgets
# ----------------------------------------------------------------------------

# The top's flops drive and capture every partition port from about 1 mm
# away and take 4.0 ns of the 8.138 ns period each way.
[[timing.port]]
name      = ["*"]
modes     = ["func"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name    = ["*"]
driver  = "sg13g2_buf_2"
load_ff = 20.0

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are added by the flow after synthesis"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["cfg_frac[0]", "cfg_frac[1]", "cfg_frac[2]", "cfg_frac[3]", "cfg_frac[4]", "cfg_frac[5]"]
reason = "the interpolator takes the fraction's upper ten bits; the port keeps the register's full 16 bits"
