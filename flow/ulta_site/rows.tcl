# ============================================================================
# rows.tcl: rows cut around the SRAMs and their halo
# ============================================================================

# The kit has no tap or end cap cells
cut_rows -halo_width_x $::env(ULTA_SITE_HALO) -halo_width_y $::env(ULTA_SITE_HALO)
