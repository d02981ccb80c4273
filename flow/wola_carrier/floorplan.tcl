# =============================================================================
# floorplan.tcl : scan swap, pins and port registers after the floorplan
# =============================================================================

set here [file dirname [info script]]

source $here/scan_swap.tcl
source $here/pins.tcl
source $here/port_registers.tcl
