# =============================================================================
# rows.tcl : placement rows around the partitions
# =============================================================================

# Keep cells 4 um off the partitions so that the pins on their edges stay
# reachable. The channels and the west strip beside the array are narrower
# than 25 um once cut, so they lose their rows and take no cells.
cut_rows -halo_width_x 4.0 -halo_width_y 4.0 -row_min_width 25.0 -row_min_height 25.0
