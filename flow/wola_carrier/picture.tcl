# =============================================================================
# picture.tcl : image of a placed or routed partition
# =============================================================================

# Reads LAYOUT_DEF with the kit's LEF and the SRAMs' LEF and writes IMAGE,
# at IMAGE_RESOLUTION microns a pixel (1.0 if unset).
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# -----------------------------------------------------------------------------
# Thin supply straps
# -----------------------------------------------------------------------------

# The 8 um TopMetal1 straps would hide most of the cells, so in this session
# only each is drawn 1 um wide along its centre line.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set strap_layer [[ord::get_db_tech] findLayer TopMetal1]
set half_width  [expr {round(0.5 * $dbu)}]
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $strap_layer} continue
            set centre [expr {([$box xMin] + [$box xMax]) / 2}]
            set bottom [$box yMin]
            set top    [$box yMax]
            odb::dbSBox_destroy $box
            odb::dbSBox_create $swire $strap_layer [expr {$centre - $half_width}] $bottom \
                [expr {$centre + $half_width}] $top STRIPE
        }
    }
    foreach bterm [$net getBTerms] {
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                if {[$box getTechLayer] ne $strap_layer} continue
                set centre [expr {([$box xMin] + [$box xMax]) / 2}]
                set bottom [$box yMin]
                set top    [$box yMax]
                odb::dbBox_destroy $box
                odb::dbBox_create $pin $strap_layer [expr {$centre - $half_width}] $bottom \
                    [expr {$centre + $half_width}] $top
            }
        }
    }
}

# -----------------------------------------------------------------------------
# Image
# -----------------------------------------------------------------------------

# Cells, SRAMs and the grid above Metal1. Signal wires and the Metal1 rails
# are left out, since at this scale they would cover the cells.
set resolution 1.0
if {[info exists ::env(IMAGE_RESOLUTION)]} {
    set resolution $::env(IMAGE_RESOLUTION)
}
save_image -resolution $resolution \
    -display_option {Nets/Signal false} \
    -display_option {Nets/Clock false} \
    -display_option {Layers/Metal1 false} \
    $::env(IMAGE)
