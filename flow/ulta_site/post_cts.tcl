# ============================================================================
# post_cts.tcl: port budgets against the built tree, then repair
# ============================================================================

# The SDC counts port delays from the registers' mean clock arrival, which
# exists only now; SDC_FILE is gone by this stage, hence the own variable
set ::clock_tree_built 1
source $::env(ULTA_SITE_SDC)

estimate_parasitics -placement
repair_timing_helper
detailed_placement
