# =============================================================================
# timing_view.tcl : Liberty view of the routed top, one corner
# =============================================================================

# Run once per corner, each in a session of its own (VIEW_CORNER = slow or
# fast), since with several corners loaded every view takes the slow corner's
# clock-to-output.
set corner  $::env(VIEW_CORNER)
set results $::env(RESULTS_DIR)
set design  $::env(DESIGN_NAME)

foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $library
}
read_db $results/6_final.odb
read_spef $results/6_final.spef

# -----------------------------------------------------------------------------
# Functional constraints without the driving cell
# -----------------------------------------------------------------------------
# The model would count the slow library's driving cell into every arc, the
# clocks' too, so the view reads the top's constraints without it.
set source_sdc [open $::env(TOP_SDC_FILE)]
set view_sdc_file $results/${design}_view.sdc
set view_sdc [open $view_sdc_file w]
foreach line [split [read $source_sdc] \n] {
    if {![string match "set_driving_cell *" [string trimleft $line]]} {
        puts $view_sdc $line
    }
}
close $source_sdc
close $view_sdc

set ::sdc_mode func
set ::clock_tree_built 1
read_sdc $view_sdc_file
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# -----------------------------------------------------------------------------
# View
# -----------------------------------------------------------------------------
write_timing_model -library_name ${design}_$corner $results/${design}_$corner.lib
report_clock_min_period
