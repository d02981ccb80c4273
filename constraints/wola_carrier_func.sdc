# =============================================================================
# wola_carrier_func.sdc : carrier partition, functional mode
# =============================================================================

set ::sdc_mode func
source [file join [file dirname [info script]] wola_carrier.sdc]
