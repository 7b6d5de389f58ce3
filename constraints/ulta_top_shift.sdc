# ============================================================================
# ulta_top_shift.sdc: scan shift mode constraints of ulta_top
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk_core -period 40.0 [get_ports clk_core]
create_clock -name clk_axi -period 40.0 [get_ports clk_axi]
set_clock_uncertainty -setup 0.24 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Scan enable held high: every register shifts its chain
set_case_analysis 1 [get_ports scan_en]
# Scan mode held high: the reset synchronizers are bypassed and the clock
# gates held open
set_case_analysis 1 [get_ports scan_mode]

# ----------------------------------------------------------------------------
# Port environment
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk_core]
set axi_edge  [at_mean_arrival clk_axi]

# ----------------------------------------------------------------------------
# clk_core ports and scan chains 0 to 11, 40% of the period
# ----------------------------------------------------------------------------

# Chains 0 to 11 shift on clk_core, chain 12 on clk_axi.
set core_scan_in  {scan_en scan_mode}
set core_scan_out {}
for {set chain 0} {$chain <= 11} {incr chain} {
  lappend core_scan_in  "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set core_inputs  [get_ports $core_scan_in]
set core_outputs [get_ports [concat sb_* $core_scan_out]]
set_input_delay  {*}$core_edge -max 16.0 $core_inputs
set_input_delay  {*}$core_edge -min 0.0  $core_inputs
set_output_delay {*}$core_edge -max 16.0 $core_outputs
set_output_delay {*}$core_edge -min 0.0  $core_outputs

# ----------------------------------------------------------------------------
# clk_axi ports and scan chain 12, 40% of the period
# ----------------------------------------------------------------------------

set axi_inputs  [get_ports {s_axi_awaddr* s_axi_awvalid s_axi_wdata* s_axi_wstrb* s_axi_wvalid
                            s_axi_bready s_axi_araddr* s_axi_arvalid s_axi_rready scan_in[12]}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp* s_axi_bvalid
                            s_axi_arready s_axi_rdata* s_axi_rresp* s_axi_rvalid scan_out[12]}]
set_input_delay  {*}$axi_edge -max 16.0 $axi_inputs
set_input_delay  {*}$axi_edge -min 0.0  $axi_inputs
set_output_delay {*}$axi_edge -max 16.0 $axi_outputs
set_output_delay {*}$axi_edge -min 0.0  $axi_outputs

# ----------------------------------------------------------------------------
# Asynchronous paths
# ----------------------------------------------------------------------------

# scan_mode bypasses the reset synchronizers, so both resets reach the
# registers directly. They stay asynchronous and only their wire is bounded,
# to one clk_core period as in functional mode.
set_max_delay 8.138 -ignore_clock_latency -from [get_ports {rst_n s_axi_aresetn}]
# No hold requirement on an asynchronous reset
set_false_path -hold -from [get_ports {rst_n s_axi_aresetn}]
# The top's share of that bound up to each partition's rst_n pin, which
# leaves the partition 4.138 ns, as the partition budgets divide it. Read
# with the partitions flat, those pins are hierarchical and no endpoint, so
# this line then matches nothing and the 8.138 ns bound holds the whole path.
set_max_delay 4.0 -ignore_clock_latency -from [get_ports rst_n] -to [get_pins u_site*/rst_n]

# The shift clocks come from separate ports with no controlled phase. Chains
# stay within one domain, and the crossings keep their functional bound.
set_max_delay 8.138 -ignore_clock_latency -from [get_clocks clk_axi] -to [get_clocks clk_core]
# Crossing from the core side, bounded the same way
set_max_delay 8.138 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_axi]
# Held handshake data makes the hold check of a crossing meaningless
set_false_path -hold -from [get_clocks clk_axi] -to [get_clocks clk_core]
# Hold of the crossings from the core side, for the same reason
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_axi]
