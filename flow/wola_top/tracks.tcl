# =============================================================================
# tracks.tcl : routing tracks on the standard-cell grid
# =============================================================================

# The platform's tracks miss the cells' pin grid. Metal1 to Metal5 follow the
# site width in x and the pin pitch in y.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}

# The kit's TopMetal1 pitch of 2.28 um is less than a wire and its spacing
# (3.28 um), so wires on neighbouring tracks break the spacing rule where
# they run side by side over the partitions. Its tracks follow the rule.
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0  -x_pitch 4.0  -y_offset 2.0  -y_pitch 4.0
