# ============================================================================
# site_post_global_place.tcl: chains, shared ties and spares
# ============================================================================

source $::env(ULTA_ROOT)/flow/ulta_site/scan_stitch.tcl
source $::env(ULTA_ROOT)/flow/release_2_0/share_ties.tcl
source $::env(ULTA_ROOT)/flow/release_2_0/spares.tcl
