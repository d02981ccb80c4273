# =============================================================================
# wola_top_mbist.sdc : mbist mode constraints of the top level
# =============================================================================

set ::sdc_mode mbist
source [file join [file dirname [info script]] wola_top.sdc]
