# ============================================================================
# site_place.mk: release 2.0 partition placement settings
# ============================================================================

# Scan chains, then shared ties and the spare groups, all before the tree
export POST_GLOBAL_PLACE_TCL = $(REL20_FLOW)/site_post_global_place.tcl
# Ties are shared within tiles of this size in microns: 30 um left the
# top's 1,552 tie-high loads on 534 cells, 60 um on 307
export ULTA_TIE_TILE         = 60
export ULTA_SPARE_PITCH      = 150
export ULTA_SPARE_REACH      = 150
export ULTA_CORRIDOR_PITCH   = 75
export ULTA_SPARE_MACRO_HALO = $(ULTA_SITE_HALO)
