# =============================================================================
# wola_top_func.sdc : func mode constraints of the top level
# =============================================================================

set ::sdc_mode func
source [file join [file dirname [info script]] wola_top.sdc]
