# =============================================================================
# detail_place.tcl : placed layout as DEF
# =============================================================================

# Sign-off's early check and the pictures read the placed layout as DEF.
write_def $::env(RESULTS_DIR)/3_place.def
