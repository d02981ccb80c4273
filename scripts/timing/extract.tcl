# =============================================================================
# extract.tcl : parasitics of a routed DEF by the open extractor
# =============================================================================

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(EXTRACT_LEFS)] {
    read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# The cut layers keep the technology LEF's resistance, which read_lef gives.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
write_spef $::env(EXTRACT_SPEF)
