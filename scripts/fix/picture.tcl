# =============================================================================
# picture.tcl : image of the top with only the change's cells drawn
# =============================================================================

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $::env(CARRIER_LEF)
read_def $::env(LAYOUT_DEF)

set keep {}
foreach name [split [string trim [read [open $::env(KEEP_CELLS)]]] "\n"] {
    dict set keep $name 1
}

# Every other standard cell is taken out of this session, so that the change
# stands out against the partitions and the straps.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && ![dict exists $keep [$inst getName]]} {
        odb::dbInst_destroy $inst
    }
}

save_image -resolution $::env(IMAGE_RESOLUTION) \
    -display_option {Nets/Signal false} \
    -display_option {Nets/Clock false} \
    -display_option {Layers/Metal1 false} \
    -display_option {Layers/Metal5 false} \
    -display_option {Layers/TopMetal1 false} \
    -display_option {Layers/TopMetal2 false} \
    $::env(IMAGE)
