# ============================================================================
# ulta_site_func.sdc: ulta_site partition constraints, functional mode
# ============================================================================

source /opt/signoff/sdc.tcl

# Sign-off sessions name their mode; the flow reads this file without one
set signoff_session [expr {[info exists ::SIGNOFF_MODE] || [info exists ::env(SIGNOFF_MODE)]}]

# ----------------------------------------------------------------------------
# clk_core
# ----------------------------------------------------------------------------

create_clock -name clk_core -period 8.138 [get_ports clk_core]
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

# Functional mode holds scan off. scan_mode is 0 in the flow too, because
# its reset bypass is timed in shift at 40 ns. The flow leaves scan_en free,
# so that the shift paths get hold repair as well.
set_case_analysis 0 [get_ports scan_mode]
if {$signoff_session} {
  set_case_analysis 0 [get_ports scan_en]
}

# ----------------------------------------------------------------------------
# Partition ports
# ----------------------------------------------------------------------------

# Every port is registered inside the partition. The top's flops stand about
# 1 mm away and take 4.0 ns of each period, inputs and outputs alike.
# The partition's timing views are written without the driving cells,
# since write_timing_model would count the clock's driver into every arc.
if {![info exists ::env(ULTA_ABSTRACT)]} {
  set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]

set outside [at_mean_arrival clk_core]

# Lane word, timeline and configuration
set_input_delay {*}$outside -max 4.0 [get_ports {lane_* tl_* cfg_*}]
set_input_delay {*}$outside -min 0.0 [get_ports {lane_* tl_* cfg_*}]

# Reset, into the partition's own reset synchronizer
set_input_delay {*}$outside -max 4.0 [get_ports rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports rst_n]

# Scan
set_input_delay {*}$outside -max 4.0 [get_ports {scan_en scan_mode scan_in*}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_en scan_mode scan_in*}]
set_output_delay {*}$outside -max 4.0 [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]

# Samples and status
set_output_delay {*}$outside -max 4.0 [get_ports {smp_* sts_*}]
set_output_delay {*}$outside -min 0.0 [get_ports {smp_* sts_*}]

# ----------------------------------------------------------------------------
# Flow only
# ----------------------------------------------------------------------------

# The free scan_en reaches every scan flip-flop's SCE. Its setup belongs to
# shift mode, whose own constraints time it at 40 ns, so the flow repairs
# only its hold here.
if {!$signoff_session} {
  set_false_path -setup -from [get_ports scan_en]
}
