# ============================================================================
# post_cts.tcl: port budgets on the built tree, then timing repair
# ============================================================================

# The SDC is read again once the tree exists, so that port delays count from
# the registers' mean clock arrival, as sign-off times them.
set ::clock_tree_built 1
source $::env(ULTA_TOP_SDC)

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
