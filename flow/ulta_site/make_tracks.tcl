# ============================================================================
# make_tracks.tcl: routing tracks on the standard cells' pin grid
# ============================================================================

# The platform's tracks miss the cells' grid: vertical tracks follow the
# 0.48 um site pitch and horizontal ones the 0.42 um pin pitch
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}

# Supply layers
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
