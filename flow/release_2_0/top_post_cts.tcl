# ============================================================================
# top_post_cts.tcl: release 2.0 top clock balance, constraints, repair
# ============================================================================

source [file join [file dirname [info script]] clock_balance.tcl]
source [file join [file dirname [info script]] far_sinks.tcl]

# ----------------------------------------------------------------------------
# Constraints on the built tree
# ----------------------------------------------------------------------------

# The SDC counts port delays from the registers' mean clock arrival, which
# exists only now; SDC_FILE is gone by this stage, hence the own variable
set ::clock_tree_built 1
source $::env(ULTA_TOP_SDC)

# The scan enable is left free, so that hold repair also sees the shift
# paths that sign-off times in its own mode. Both modes hold scan_en
# constant at sign-off, so its own setup paths into the scan enables are
# dropped here.
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]

# Repair skips a net held constant, and so left scan_mode's net unbuffered
# with a 2.66 ns slew at sign-off (run T3). The flow frees it and drops its
# paths, which both sign-off modes hold constant.
unset_case_analysis [get_ports scan_mode]
set_false_path -from [get_ports scan_mode]

estimate_parasitics -placement
report_clock_latency -clock clk_core
repair_timing_helper
detailed_placement
check_placement -verbose
