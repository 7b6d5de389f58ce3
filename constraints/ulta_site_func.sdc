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

# Functional mode holds scan off. The flow leaves scan_en free, so that the
# shift paths get hold repair as well, and leaves scan_mode free, so that it
# times rst_n through the reset synchronizer's bypass (see Flow only). The
# timing views hold scan_mode at 0 as sign-off does.
set view_session [info exists ::env(ULTA_ABSTRACT)]
if {$signoff_session || $view_session} {
  set_case_analysis 0 [get_ports scan_mode]
}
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

# Scan: the top's scan ports keep 40% of the period outside the top, and
# the top's buffers to this pin take up to 2.0 ns more
set scan_outside [expr {0.4 * 8.138 + 2.0}]
set_input_delay {*}$outside -max $scan_outside [get_ports {scan_en scan_mode scan_in*}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_en scan_mode scan_in*}]
set_output_delay {*}$outside -max $scan_outside [get_ports scan_out*]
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
# The free scan_mode selects rst_n past the reset synchronizer to every
# register's reset pin, so the flow times that bypass here: from rst_n's
# 4.0 ns outside to each reset pin within the period, which holds the
# partition's share of the top's shift-mode reset bound (4.138 ns from this
# pin, constraints of shift mode) with the clock uncertainty to spare.
# scan_mode itself stays at one value in each mode, so only its hold is
# repaired.
if {!$signoff_session && !$view_session} {
  set_false_path -setup -from [get_ports scan_mode]
}
