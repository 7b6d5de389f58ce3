# ============================================================================
# ulta_site_shift.sdc: ulta_site partition constraints, scan shift mode
# ============================================================================

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# clk_core
# ----------------------------------------------------------------------------

create_clock -name clk_core -period 40.0 [get_ports clk_core]
set_clock_uncertainty -setup 0.24 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

set_max_fanout 8 [current_design]

# ----------------------------------------------------------------------------
# Test pins
# ----------------------------------------------------------------------------

# Shift: the scan enable selects the chains and scan_mode opens the clock
# gates and bypasses the reset synchronizer
set_case_analysis 1 [get_ports {scan_en scan_mode}]

# ----------------------------------------------------------------------------
# Partition ports
# ----------------------------------------------------------------------------

# Every data port gets 40% of the 40 ns shift period outside the partition.
# The scan ports get 2.0 ns more and the reset its share of the top's bound.
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

set outside [at_mean_arrival clk_core]

# Lane word, timeline and configuration
set_input_delay {*}$outside -max 16.0 [get_ports {lane_* tl_* cfg_*}]
set_input_delay {*}$outside -min 0.0 [get_ports {lane_* tl_* cfg_*}]

# Reset: scan_mode bypasses the reset synchronizer, so rst_n reaches every
# register directly and stays asynchronous, as at the top. The top bounds
# its rst_n port to every register at one clk_core period (8.138 ns) and
# takes 4.0 ns of it up to this pin, which leaves the partition 4.138 ns.
set_max_delay 4.138 -ignore_clock_latency -from [get_ports rst_n]
# No hold requirement on an asynchronous reset, as at the top's port
set_false_path -hold -from [get_ports rst_n]

# Scan: the top's scan ports keep 16.0 ns outside the top, and the top's
# buffers to this pin take up to 2.0 ns more
set_input_delay {*}$outside -max 18.0 [get_ports {scan_en scan_mode scan_in*}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_en scan_mode scan_in*}]
set_output_delay {*}$outside -max 18.0 [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]

# Samples and status
set_output_delay {*}$outside -max 16.0 [get_ports {smp_* sts_*}]
set_output_delay {*}$outside -min 0.0 [get_ports {smp_* sts_*}]
