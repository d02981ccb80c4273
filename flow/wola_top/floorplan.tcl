# =============================================================================
# floorplan.tcl : scan swap after the floorplan
# =============================================================================

# The swap is the partition's own script. It must run before the grid is
# built, and the top's registers take the same scan equivalents.
source [file join [file dirname [info script]] .. wola_carrier scan_swap.tcl]
