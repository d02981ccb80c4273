# =============================================================================
# wola_carrier_shift.sdc : carrier partition, scan shift mode
# =============================================================================

set ::sdc_mode shift
source [file join [file dirname [info script]] wola_carrier.sdc]
