# =============================================================================
# antennas.tcl : antenna repair on the global routes
# =============================================================================

# The flow's own repair keeps no margin, while detailed routes run longer
# than global ones. Diodes go in here with a 20% margin, and detailed routing
# bridges what it still breaks with jumpers at its end.
# The flow's repairs after the first global route reroute their nets
# incrementally, which once left a repair net over two blocked gcell edges at
# the partitions' edges. A whole global route of the repaired netlist ends
# with no overflow, as the first one did.
global_route -congestion_iterations 100 -congestion_report_file \
    $::env(REPORTS_DIR)/congestion_final.rpt

repair_antennas sg13g2_antennanp -ratio_margin 20
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

# The flow wrote the guides before this hook.
write_guides $::env(RESULTS_DIR)/route.guide
