# =============================================================================
# wola_top_shift.sdc : shift mode constraints of the top level
# =============================================================================

set ::sdc_mode shift
source [file join [file dirname [info script]] wola_top.sdc]
