# ============================================================================
# pins.tcl: pin sides of ulta_top
# ============================================================================

set block [ord::get_db_block]

proc instance_box {name} {
  set box [[[ord::get_db_block] findInst $name] getBBox]
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
}

proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_full_name $port]
  }
  return [lsort -dictionary $names]
}

lassign [instance_box u_site0] - - central_left lower_top
lassign [instance_box u_site1] - upper_bottom - upper_top
lassign [instance_box u_site2] central_right
set core_top [ord::dbu_to_microns [[$block getCoreArea] yMax]]

# Sample bus
# North edge over the central column, sites 0 to 3 from west to east, with
# the strobes between sites 1 and 2.
set bits [port_names sb_data*]
set bus [concat [lrange $bits 0 63] [port_names {sb_valid sb_ant sb_frame}] [lrange $bits 64 end]]
set_io_pin_constraint -pin_names $bus -group -order \
  -region top:[expr {$central_left + 20.0}]-[expr {$central_right - 20.0}]

# AXI4-Lite and clocks
# Through the channel between u_site0 and u_site1.
set axi [port_names {s_axi_aw* s_axi_w* s_axi_b* s_axi_ar* s_axi_r* clk_core clk_axi}]
set axi [lsearch -all -inline -not -exact $axi s_axi_aresetn]
set_io_pin_constraint -pin_names $axi -region left:[expr {$lower_top + 1.0}]-[expr {$upper_bottom - 1.0}]

# Resets and scan
# West end of the north corridor above u_site1.
set_io_pin_constraint -pin_names [port_names {rst_n s_axi_aresetn scan_*}] \
  -region left:[expr {$upper_top + 1.0}]-[expr {$core_top - 1.0}]
