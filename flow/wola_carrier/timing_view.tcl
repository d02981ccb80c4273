# =============================================================================
# timing_view.tcl : Liberty view of the routed partition, one corner
# =============================================================================

# Run once per corner, each in a session of its own (VIEW_CORNER = slow, typ
# or fast). With several corners loaded, every view takes the slow corner's
# clock-to-output, which hides hold misses at the top.
set corner  $::env(VIEW_CORNER)
set results $::env(RESULTS_DIR)
set design  $::env(DESIGN_NAME)

foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $library
}
read_db $results/6_final.odb
read_spef $results/6_final.spef

# -----------------------------------------------------------------------------
# Constraints without the driving cell
# -----------------------------------------------------------------------------

# The SDC's driving cell comes from the slow library, and the model would
# count its delay into every arc, the clock's too. The view takes the
# partition's constraints without it, with the port budgets measured from the
# mean clock arrival at this corner.
set source_sdc [open $::env(CARRIER_SDC_FILE)]
set view_sdc_file $results/${design}_view.sdc
set view_sdc [open $view_sdc_file w]
foreach line [split [read $source_sdc] \n] {
    if {![string match "set_driving_cell *" [string trimleft $line]]} {
        puts $view_sdc $line
    }
}
close $source_sdc
close $view_sdc

set ::clock_tree_built 1
read_sdc $view_sdc_file
set_propagated_clock [all_clocks]

# The top adds its own source latency at the partition's clock pin.
set_clock_latency -source 0 [all_clocks]

# -----------------------------------------------------------------------------
# View
# -----------------------------------------------------------------------------

write_timing_model -library_name ${design}_$corner $results/${design}_$corner.lib
report_clock_min_period
