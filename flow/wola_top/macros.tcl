# =============================================================================
# macros.tcl : placement of the partition array
# =============================================================================

set block   [ord::get_db_block]
set channel $::env(WOLA_CHANNEL)

# -----------------------------------------------------------------------------
# Two-by-two array
# -----------------------------------------------------------------------------
# The north row stands in R0 and the south row in MX, so that every partition
# has its pin edge on the outside of the array, facing a band.
set placements {
    u_carrier0 0 1 R0
    u_carrier1 1 1 R0
    u_carrier2 0 0 MX
    u_carrier3 1 0 MX
}

set master [[$block findInst u_carrier0] getMaster]
set width  [ord::dbu_to_microns [$master getWidth]]
set height [ord::dbu_to_microns [$master getHeight]]
set array_x $::env(WOLA_WEST_STRIP)
set array_y $::env(WOLA_SOUTH_BAND)

foreach {name column row orientation} $placements {
    set x [expr {$array_x + $column * ($width + $channel)}]
    set y [expr {$array_y + $row * ($height + $channel)}]
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    [$block findInst $name] setPlacementStatus FIRM
}

# Every instance of the partition's master must be placed here.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq [$master getName] && [$inst getPlacementStatus] ne "FIRM"} {
        utl::error FLW 1 "[$inst getName] is a partition without a place in the array"
    }
}
