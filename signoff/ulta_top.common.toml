# ============================================================================
# ulta_top.common.toml: top-level settings shared by both releases
# ============================================================================

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "rxphy_x4"
lef   = "views/rxphy_x4/rxphy_x4.lef"
lib   = { slow = "views/rxphy_x4/rxphy_x4_slow_1p08V_125C.lib", typical = "views/rxphy_x4/rxphy_x4_typ_1p20V_25C.lib", fast = "views/rxphy_x4/rxphy_x4_fast_1p32V_m40C.lib" }
model = ["views/rxphy_x4/rxphy_lanes_pkg.sv", "views/rxphy_x4/rxphy_x4_model.sv"]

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

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers only OKAY (00) or SLVERR (10), so bit 0 of each response is always 0"

[[allow]]
what   = "unread_input"
names  = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]"]
reason = "registers are 32-bit words and address bits 1:0 are ignored (interface specification 4.1)"

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_axi_bridge.acknowledge", "u_axi_bridge.core_ready", "u_axi_slave.request"]
reason = "four-phase handshake levels, each into a two-flop ulta_sync"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_core_reset_sync.stage1", "u_core_reset_sync.stage2"]
reason = "the core reset port into its reset synchronizer"

[[crossing]]
scheme = "reset"
from   = ["s_axi_aresetn"]
to     = ["u_axi_reset_sync.stage1", "u_axi_reset_sync.stage2"]
reason = "the AXI reset port into its reset synchronizer"

[[crossing]]
scheme = "reset"
from   = ["u_axi_reset_sync.stage2"]
reason = "the AXI domain's synchronized reset, which the core end of the crossing takes through its own synchronizer as a synchronous clear"

[[crossing]]
scheme = "qualified"
from   = ["u_regfile.reg_rdata"]
to     = ["u_axi_slave.s_axi_rdata"]
reason = "read data held from the register file's strobe until the next request; the slave loads it only after its acknowledge synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_regfile.reg_error"]
to     = ["u_axi_slave.error_flag"]
reason = "response error held with the read data; the slave loads it only after its acknowledge synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_axi_slave.request_write"]
to     = ["u_axi_bridge.reg_read", "u_axi_bridge.reg_write"]
reason = "held request kind, stable from acceptance to the acknowledge; the core end uses it only after its request synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_axi_slave.request_address", "u_axi_slave.request_wdata", "u_axi_slave.request_wstrb"]
reason = "held address, data and strobes, stable from acceptance to the acknowledge; the core end uses them only after its request synchronizer"
