# ============================================================================
# tracks.tcl   Routing tracks on the standard-cell grid
# ============================================================================

# Metal1 to Metal5 get tracks on the cells' own grid (0.48 um across, 0.42 um
# along the rows) in both directions, because the LEF pitches alone miss
# the cell pins on every other layer.
foreach layer { Metal1 Metal2 Metal3 Metal4 Metal5 } {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}

make_tracks TopMetal1
make_tracks TopMetal2
