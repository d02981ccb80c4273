# =============================================================================
# clock_tree.tcl : timing repair on the built tree
# =============================================================================

# Port budgets count from the mean clock arrival at the registers, which is
# known only now, so the SDC is read again before repair.
set ::clock_tree_built 1
read_sdc $::env(CARRIER_SDC_FILE)

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
