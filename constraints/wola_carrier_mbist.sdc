# =============================================================================
# wola_carrier_mbist.sdc : carrier partition, memory BIST mode
# =============================================================================

# The BIST collar runs on the functional clock and ports, so this mode differs
# from the functional one only in name.
set ::sdc_mode mbist
source [file join [file dirname [info script]] wola_carrier.sdc]
