# =============================================================================
# layer_rc.tcl : wire and via resistance for the flow's estimates
# =============================================================================

# The platform's values, then the vias at the resistance per cut that the
# technology LEF gives (kohm here, as in the Liberty units). The platform's
# file sets a tenth of it, into the database's technology too, so that nets
# that detailed routing leads through many vias looked fast to the flow and
# slow at sign-off, which extracts with the LEF's values.
source $::env(PLATFORM_DIR)/setRC.tcl

proc lef_cut_resistance {lef_file} {
    set stream [open $lef_file]
    set result {}
    set layer ""
    while {[gets $stream line] >= 0} {
        if {[regexp {^\s*LAYER\s+(\S+)} $line -> name]} {
            set layer $name
        } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
            set layer ""
        } elseif {$layer ne "" && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
            dict set result $layer $ohms
        }
    }
    close $stream
    return $result
}

set cut_ohms [lef_cut_resistance $::env(TECH_LEF)]
foreach via {Via1 Via2 Via3 Via4 TopVia1 TopVia2} {
    if {![dict exists $cut_ohms $via]} {
        error "layer_rc.tcl: the technology LEF gives no resistance for $via"
    }
    set ohms [dict get $cut_ohms $via]
    set_layer_rc -via $via -resistance [expr {$ohms / 1000.0}]
    [[ord::get_db_tech] findLayer $via] setResistance $ohms
}
