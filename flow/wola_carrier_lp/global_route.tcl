# =============================================================================
# global_route.tcl : power recovery on the global routes, then antennas
# =============================================================================

# The flow's own recovery step reports power with both corners loaded, which
# the timer refuses, so recovery runs here. Paths with slack give up their
# upsized cells and buffers down to a margin that covers the difference
# between the global routes and the extracted layout.
set here [file dirname [info script]]

global_route -start_incremental
estimate_parasitics -global_routing
repair_timing -recover_power 100 -setup_margin 0.3 -verbose
detailed_placement
check_placement -verbose
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

source [file join $here .. wola_carrier antennas.tcl]
