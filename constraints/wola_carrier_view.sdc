# =============================================================================
# wola_carrier_view.sdc : carrier partition, timing view for the top
# =============================================================================

set ::sdc_mode view
source [file join [file dirname [info script]] wola_carrier.sdc]
