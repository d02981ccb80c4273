# =============================================================================
# geometry.tcl : outline of the placed partition array
# =============================================================================

# Returns the array's left, bottom, right and top edges and the middle of the
# vertical channel, in um, from the placed instances of the partition.
proc carrier_array {} {
    set lefts   {}
    set rights  {}
    set bottoms {}
    set tops    {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne "wola_carrier"} continue
        set box [$inst getBBox]
        lappend lefts   [ord::dbu_to_microns [$box xMin]]
        lappend rights  [ord::dbu_to_microns [$box xMax]]
        lappend bottoms [ord::dbu_to_microns [$box yMin]]
        lappend tops    [ord::dbu_to_microns [$box yMax]]
    }
    if {[llength $lefts] != 4} {
        utl::error FLW 2 "expected four partitions, found [llength $lefts]"
    }
    set channel_middle [expr {([tcl::mathfunc::min {*}$rights] + [tcl::mathfunc::max {*}$lefts]) / 2}]
    return [list [tcl::mathfunc::min {*}$lefts] [tcl::mathfunc::min {*}$bottoms] \
                 [tcl::mathfunc::max {*}$rights] [tcl::mathfunc::max {*}$tops] $channel_middle]
}
