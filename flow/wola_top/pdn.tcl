# =============================================================================
# pdn.tcl : power grid of the top level
# =============================================================================

# -----------------------------------------------------------------------------
# Supply nets
# -----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# -----------------------------------------------------------------------------
# Geometry from the placed partitions
# -----------------------------------------------------------------------------
source [file join [file dirname [info script]] geometry.tcl]
lassign [carrier_array] array_left array_bottom array_right array_top channel_middle

set core        [ord::get_core_area]
set core_left   [lindex $core 0]
set core_bottom [lindex $core 1]
set die         [ord::get_die_area]
set die_width   [lindex $die 2]
set die_height  [lindex $die 3]

# -----------------------------------------------------------------------------
# Grid of the top
# -----------------------------------------------------------------------------
define_pdn_grid -name top_grid -voltage_domains CORE

# Metal1 rails and TopMetal1 straps feed the top's own cells in the bands.
# Over a partition the straps stop, because its TopMetal1 is its own. The
# pitch puts one pair in the middle of the west strip and one in the vertical
# channel: these are the spines that join every TopMetal2 strap at the west
# edge and the trunk that carries the north tap down the channel. The pairs in
# the east band join the straps at the east edge.
set spine_width   10.0
set spine_spacing 2.0
set west_middle   [expr {$array_left / 2}]
set spine_count   [expr {round(($channel_middle - $west_middle) / 60.0)}]
set spine_pitch   [expr {round(100 * ($channel_middle - $west_middle) / $spine_count) / 100.0}]
set spine_offset  [expr {$west_middle - ($spine_width + $spine_spacing) / 2 - $core_left}]

add_pdn_stripe -grid top_grid -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid top_grid -layer TopMetal1 -width $spine_width -spacing $spine_spacing \
    -pitch $spine_pitch -offset $spine_offset -starts_with POWER -extend_to_boundary -allow_out_of_core
add_pdn_connect -grid top_grid -layers {Metal1 TopMetal1}

# TopMetal2 straps run east to west across the whole die. Each zone holds
# pairs of VDD and VSS straps at its own width and pitch, and the next zone
# starts where its last pair ends. The zones along the rows' outer edges are
# the widest, because the west and east taps stand there and every mixer lies
# beside them.
proc strap_zone {from to width pitch} {
    global core_bottom
    set count [expr {max(1, round(($to - $from) / $pitch))}]
    add_pdn_stripe -grid top_grid -layer TopMetal2 -width $width -pitch $pitch \
        -offset [expr {$from + $width / 2 - $core_bottom}] -number_of_straps $count \
        -starts_with POWER -extend_to_boundary
    return [expr {$from + $count * $pitch}]
}

# A pair of 19 um straps at a 60 um pitch keeps TopMetal2 under its 70%
# density in any 200 um window (at most 66.5%).
set outer_depth   400.0
set band_depth    60.0
set pad_clearance 30.0
set outer_width   19.0
set outer_pitch   60.0
set inner_width   14.0
set inner_pitch   48.0

set y [strap_zone $core_bottom [expr {$array_bottom - $band_depth}]  $inner_width $inner_pitch]
set y [strap_zone $y           [expr {$array_bottom + $outer_depth}] $outer_width $outer_pitch]
set y [strap_zone $y           [expr {$array_top - $outer_depth}]    $inner_width $inner_pitch]
set y [strap_zone $y           [expr {$array_top + $band_depth}]     $outer_width $outer_pitch]
set y [strap_zone $y           [expr {$die_height - $pad_clearance - $inner_pitch / 2}] $inner_width $inner_pitch]
add_pdn_connect -grid top_grid -layers {TopMetal1 TopMetal2}

# -----------------------------------------------------------------------------
# Partitions
# -----------------------------------------------------------------------------
# Each partition's supply pins are its TopMetal1 straps, joined by TopVia2
# wherever a TopMetal2 strap crosses them.
define_pdn_grid -name carrier_grid -macro -cells wola_carrier -grid_over_boundary
add_pdn_connect -grid carrier_grid -layers {TopMetal1 TopMetal2}
