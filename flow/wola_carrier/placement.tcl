# =============================================================================
# placement.tcl : after global placement
# =============================================================================

set here [file dirname [info script]]

# The port registers and the root clock gate were held FIRM under their pins.
# They are freed here, so that legalization and repair may move them a little.
# The scan stitching keeps them off the chain ends, which it moves to the scan
# pins.
set block [ord::get_db_block]
set ::pinned_cells {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
        lappend ::pinned_cells $inst
    }
}

source $here/scan_stitch.tcl
source $here/reset_tree.tcl
