# =============================================================================
# placed_timing.tcl : timing of the placed partition at one corner
# =============================================================================

# Reads the placed database named by PLACED_DB with the Liberty of CORNER
# (slow or fast), the flow's constraints and placement parasitics, and writes
# its report to TIMING_REPORT.

set corner $::env(CORNER)
set libraries [dict get {slow SLOW_LIB_FILES fast FAST_LIB_FILES} $corner]
foreach library $::env($libraries) {
    read_liberty $library
}
read_db $::env(PLACED_DB)
read_sdc $::env(CARRIER_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set report $::env(TIMING_REPORT)
report_units > $report
report_tns -digits 3 >> $report
report_wns -digits 3 >> $report
report_worst_slack -max -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report
report_checks -path_delay max -group_path_count 30 -endpoint_path_count 1 -format end -digits 3 >> $report
report_checks -path_delay max -group_path_count 10 -format short >> $report
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3 >> $report
report_checks -path_delay min -group_path_count 10 -format end -digits 3 >> $report
report_checks -path_delay min -group_path_count 3 -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report
