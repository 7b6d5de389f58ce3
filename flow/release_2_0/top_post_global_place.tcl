# ============================================================================
# top_post_global_place.tcl: port registers, chains, ties and spares
# ============================================================================

source $::env(ULTA_ROOT)/flow/ulta_top/sram_ports.tcl
source $::env(ULTA_ROOT)/flow/ulta_top/scan_stitch.tcl
source $::env(ULTA_ROOT)/flow/release_2_0/share_ties.tcl
source $::env(ULTA_ROOT)/flow/release_2_0/spares.tcl
source $::env(ULTA_ROOT)/flow/release_2_0/spare_fix_cover.tcl
