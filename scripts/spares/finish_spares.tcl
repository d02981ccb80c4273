# =============================================================================
# finish_spares.tcl : spliced layout back into a database
# =============================================================================

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
if {[info exists ::env(ADDITIONAL_LEFS)]} {
    foreach lef $::env(ADDITIONAL_LEFS) {
        read_lef $lef
    }
}
read_def $::env(SPARE_SPLICED_DEF)
check_placement -verbose
write_db $::env(RESULTS_DIR)/6_1_fill.odb
