# =============================================================================
# macro_place.tcl : SRAMs in two rows along the south edge
# =============================================================================

# The 2P input buffer takes the west end of the south row. The tail buffer
# takes the east end of that row if the core is wide enough for both with 40 um
# between them, else the ramp table does, and the other 1P stands in a second
# row above the east end, across a 50 um channel.
# Every SRAM is in MX, so that its pins (on the bottom edge of the master) face
# the logic to the north, and none is turned, so that its upright Metal4
# supply bars cross the Metal5 straps.

set row_gap     40.0
set channel     50.0
set halo        10.0
set input_buffer_master RM_IHPSG13_2P_256x32_c2_bm_bist
set tail_buffer_master  RM_IHPSG13_1P_256x32_c2_bm_bist
set ramp_table_master   RM_IHPSG13_1P_256x16_c2_bm_bist

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set ::dbu $dbu
set core  [$block getCoreArea]
set core_left   [expr {[$core xMin] / double($dbu)}]
set core_right  [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]

# -----------------------------------------------------------------------------
# SRAMs by master
# -----------------------------------------------------------------------------

set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict lappend srams [[$inst getMaster] getName] $inst
    }
}
foreach master [list $input_buffer_master $tail_buffer_master $ramp_table_master] {
    if {![dict exists $srams $master] || [llength [dict get $srams $master]] != 1} {
        utl::error FLW 910 "Expected one instance of $master."
    }
}
set input_buffer [dict get $srams $input_buffer_master]
set tail_buffer  [dict get $srams $tail_buffer_master]
set ramp_table   [dict get $srams $ramp_table_master]

proc width_of {inst} {
    global dbu
    return [expr {[[$inst getMaster] getWidth] / double($dbu)}]
}

proc height_of {inst} {
    global dbu
    return [expr {[[$inst getMaster] getHeight] / double($dbu)}]
}

set row_width [expr {[width_of $input_buffer] + $row_gap + [width_of $tail_buffer]}]
if {$core_right - $core_left >= $row_width} {
    set south_east $tail_buffer
    set upper      $ramp_table
} else {
    set south_east $ramp_table
    set upper      $tail_buffer
}

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

set south_height [expr {max([height_of $input_buffer], [height_of $south_east])}]
set upper_bottom [expr {$core_bottom + $south_height + $channel}]

place_macro -macro_name [$input_buffer getName] -orientation MX -exact \
    -location [list $core_left $core_bottom]
place_macro -macro_name [$south_east getName] -orientation MX -exact \
    -location [list [expr {$core_right - [width_of $south_east]}] $core_bottom]
place_macro -macro_name [$upper getName] -orientation MX -exact \
    -location [list [expr {$core_right - [width_of $upper]}] $upper_bottom]

foreach inst [list $input_buffer $south_east $upper] {
    set box [$inst getBBox]
    utl::info FLW 911 [format "%s (%s) at %.2f %.2f to %.2f %.2f, %s" [$inst getName] [[$inst getMaster] getName] \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}] [$inst getOrient]]
}

# -----------------------------------------------------------------------------
# Halos and channel
# -----------------------------------------------------------------------------

# A hard halo keeps cells off the macro edges, where the pins escape upwards.
foreach inst [list $input_buffer $south_east $upper] {
    set box [$inst getBBox]
    set halo_dbu [expr {round($halo * $dbu)}]
    odb::dbBlockage_create $block \
        [expr {max([$core xMin], [$box xMin] - $halo_dbu)}] [expr {max([$core yMin], [$box yMin] - $halo_dbu)}] \
        [expr {min([$core xMax], [$box xMax] + $halo_dbu)}] [expr {min([$core yMax], [$box yMax] + $halo_dbu)}]
}

# The channel under the upper row carries the pins of the SRAM below it. The
# global placer would fill it with logic and choke its mouth, so it gets a soft
# blockage; detailed placement and repair may still use it.
set upper_box [$upper getBBox]
set channel_blockage [odb::dbBlockage_create $block \
    [expr {[$upper_box xMin] - round($halo * $dbu)}] \
    [expr {[$upper_box yMin] - round($channel * $dbu)}] \
    [$core xMax] [$upper_box yMin]]
$channel_blockage setSoft
