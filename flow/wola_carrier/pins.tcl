# =============================================================================
# pins.tcl : signal pins of the carrier partition, north edge
# =============================================================================

# Groups from west to east. The sample inputs enter at the west end and the
# mixer's outputs leave at the east end, the clock sits in the middle.
set pin_groups {
    {in_valid in_first in_data* in_credit}
    {sym_*}
    {cfg_*}
    {clk_en clk rst_n}
    {bist_*}
    {scan_mode scan_en scan_in* scan_out*}
    {out_active out_data*}
}

set pin_layer   Metal4
set track_pitch 0.48
set edge_margin 20.0
set group_gap   24.0

set block [ord::get_db_block]
set die   [$block getDieArea]
set dbu   [$block getDbUnitsPerMicron]
set die_left  [expr {[$die xMin] / double($dbu)}]
set die_right [expr {[$die xMax] / double($dbu)}]
set die_top   [expr {[$die yMax] / double($dbu)}]

# -----------------------------------------------------------------------------
# Ports by group
# -----------------------------------------------------------------------------

set signal_ports {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {SIGNAL CLOCK}} {
        lappend signal_ports [$bterm getName]
    }
}

set grouped {}
set pin_count 0
foreach patterns $pin_groups {
    set members {}
    foreach pattern $patterns {
        foreach port [lsort -dictionary $signal_ports] {
            if {[string match $pattern $port] && $port ni $members} {
                lappend members $port
            }
        }
    }
    set remaining {}
    foreach port $signal_ports {
        if {$port ni $members} {
            lappend remaining $port
        }
    }
    set signal_ports $remaining
    lappend grouped $members
    incr pin_count [llength $members]
}
if {[llength $signal_ports]} {
    utl::error FLW 902 "Ports in no pin group: $signal_ports"
}

# -----------------------------------------------------------------------------
# Placement along the edge
# -----------------------------------------------------------------------------

# The pins spread evenly over the edge on whole tracks, so that each port
# register finds room within 50 um of its pin.
set usable [expr {$die_right - $die_left - 2 * $edge_margin - ([llength $grouped] - 1) * $group_gap}]
set pin_pitch [expr {floor($usable / $pin_count / $track_pitch) * $track_pitch}]
set x [expr {ceil(($die_left + $edge_margin) / $track_pitch) * $track_pitch}]

foreach members $grouped {
    foreach port $members {
        place_pin -pin_name $port -layer $pin_layer -location [list $x $die_top] -force_to_die_boundary
        set x [expr {$x + $pin_pitch}]
    }
    set x [expr {$x - $pin_pitch + ceil($group_gap / $track_pitch) * $track_pitch}]
}

utl::info FLW 903 "Placed $pin_count pins on the north edge at a pitch of $pin_pitch um on $pin_layer."
