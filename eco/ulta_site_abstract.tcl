# ============================================================================
# ulta_site_abstract.tcl: partition abstract and one corner's Liberty
# ============================================================================

# As the release 1.0 script, but with the parasitics that sign-off extracts
# at the view's own corner. The flow's extraction has one capacitance for
# every corner, which left release 1.0's slow view 0.058 ns optimistic on
# the status outputs.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

# The constraints drop the ports' driving cells here (ULTA_ABSTRACT), since
# write_timing_model would count the clock driver into every arc.
read_sdc $::env(ULTA_SITE_SDC)
read_spef $::env(ULTA_VIEW_SPEF)

# The top's tree allows for the partition's own insertion delay
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

set corner $::env(CORNERS)
file mkdir $::env(ULTA_VIEW_DIR)
write_timing_model -scene $corner -library_name ulta_site_$corner $::env(ULTA_VIEW_DIR)/ulta_site_$corner.lib
write_abstract_lef -bloat_occupied_layers $::env(ULTA_VIEW_DIR)/ulta_site.lef
