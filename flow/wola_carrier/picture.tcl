# =============================================================================
# picture.tcl : image of a placed or routed partition
# =============================================================================

# Reads LAYOUT_DEF with the kit's LEF and the SRAMs' LEF and writes IMAGE.
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# Cells, SRAMs and pins, with the TopMetal1 straps drawn over them.
save_image -resolution 1.0 \
    -display_option {Layers/Metal1 false} \
    -display_option {Layers/Metal2 false} \
    -display_option {Layers/Metal3 false} \
    -display_option {Layers/Metal4 false} \
    -display_option {Layers/Metal5 false} \
    $::env(IMAGE)
