# =============================================================================
# picture.tcl : image of a level with only its spare cells drawn
# =============================================================================

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# Every standard cell but the spares is taken out of this session, so that
# the groups stand out against the SRAMs or partitions and the straps.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && ![string match "spare_*" [$inst getName]]} {
        odb::dbInst_destroy $inst
    }
}

# The supply straps and pins above Metal4 are left out, since at this scale
# they would hide the groups.
save_image -resolution $::env(IMAGE_RESOLUTION) \
    -display_option {Nets/Signal false} \
    -display_option {Nets/Clock false} \
    -display_option {Layers/Metal1 false} \
    -display_option {Layers/Metal5 false} \
    -display_option {Layers/TopMetal1 false} \
    -display_option {Layers/TopMetal2 false} \
    $::env(IMAGE)
