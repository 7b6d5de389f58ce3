# ============================================================================
# top_place.mk: release 2.0 top placement settings
# ============================================================================

# SRAM port registers and scan chains, then shared ties and the spare
# groups, all before the tree
export POST_GLOBAL_PLACE_TCL = $(REL20_FLOW)/top_post_global_place.tcl
# Ties are shared within tiles of this size in microns: 30 um left the
# top's 1,552 tie-high loads on 534 cells, 60 um on 307
export ULTA_TIE_TILE         = 60
export ULTA_SPARE_PITCH      = 150
export ULTA_SPARE_REACH      = 150
export ULTA_CORRIDOR_PITCH   = 75
export ULTA_SPARE_MACRO_HALO = 4.0
# A fix of 50 gates and 10 flip-flops must find them within 300 um of any
# row point near logic (specification 8.4); spare_fix_cover.tcl adds groups
# where it would reach beyond 280 um, which leaves 20 um for legalization
# to move a group's cells off its point
export ULTA_SPARE_FIX_REACH  = 280
export ULTA_SPARE_FIX_GATES  = 50
export ULTA_SPARE_FIX_FLOPS  = 10
