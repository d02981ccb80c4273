# =============================================================================
# abstract.tcl : LEF abstract of the routed top
# =============================================================================

set results $::env(RESULTS_DIR)
set design  $::env(DESIGN_NAME)

read_db $results/6_final.odb
write_abstract_lef -bloat_occupied_layers $results/$design.lef
