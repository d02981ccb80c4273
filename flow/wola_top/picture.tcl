# =============================================================================
# picture.tcl : image of the placed or routed top
# =============================================================================

# Reads LAYOUT_DEF with the kit's LEF and the partition's abstract and writes
# IMAGE, at IMAGE_RESOLUTION um a pixel (2.0 if unset).
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $::env(CARRIER_LEF)
read_def $::env(LAYOUT_DEF)

# -----------------------------------------------------------------------------
# Thin supply straps
# -----------------------------------------------------------------------------

# The TopMetal2 straps, 14 to 19 um wide, would hide most of the cells, so in
# this session only each is drawn 3 um high along its centre line.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set strap_layer [[ord::get_db_tech] findLayer TopMetal2]
set half_height [expr {round(1.5 * $dbu)}]
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $strap_layer} continue
            set centre [expr {([$box yMin] + [$box yMax]) / 2}]
            set left   [$box xMin]
            set right  [$box xMax]
            odb::dbSBox_destroy $box
            odb::dbSBox_create $swire $strap_layer $left [expr {$centre - $half_height}] \
                $right [expr {$centre + $half_height}] STRIPE
        }
    }
}

# -----------------------------------------------------------------------------
# Image
# -----------------------------------------------------------------------------

# Cells, the partitions' outlines and the TopMetal2 straps. Signal wires, the
# lower supply layers and the TopMetal1 straps, the partitions' own among
# them, would cover the bands and the array at this scale.
set resolution 2.0
if {[info exists ::env(IMAGE_RESOLUTION)]} {
    set resolution $::env(IMAGE_RESOLUTION)
}
set hidden {}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] in {ROUTING CUT} && [$layer getName] ne "TopMetal2"} {
        lappend hidden -display_option [list Layers/[$layer getName] false]
    }
}
save_image -resolution $resolution \
    -display_option {Nets/Signal false} \
    -display_option {Nets/Clock false} \
    {*}$hidden \
    $::env(IMAGE)
