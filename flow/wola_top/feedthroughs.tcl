# =============================================================================
# feedthroughs.tcl : north-south nets led through planned columns
# =============================================================================

# The configuration bus of carriers 2 and 3, their read data and the scan
# chains run between the north and the south band, and their ends cluster
# near the vertical channel. The channel holds about 75 tracks, and over the
# partitions only TopMetal1 is open, between their supply straps. The global
# router neither finds those gaps nor leads nets far enough sideways, so the
# channel overflows. Each such net gets a pair of buffers, one at the array's
# edge in each band, on a column of its own, so that the run between them is
# a straight two-pin net. The columns are gaps in the partitions' TopMetal1
# straps, the vertical channel, the west strip and the east band, each with
# the number of runs that its gcells hold. Nets and columns are paired in
# order from west to east, at the least total distance.

source [file join [file dirname [info script]] geometry.tcl]
lassign [carrier_array] array_left array_bottom array_right array_top channel_middle

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die_width [lindex [ord::get_die_area] 2]

set feed_buffer     sg13g2_buf_8
set feed_inset      24.0
set track_pitch     3.28
set track_offset    1.64
set strap_clearance 0.82
set gcell_size      7.2
set run_separation  $track_pitch
set ::gcell_size    $gcell_size

# Runs per gcell column, by kind of column. Between the partitions' straps
# the global router takes one run to a gcell, and the channel also carries
# the clock trunk and the scan enable tree. The buffers stand clear of the
# rows along the array, which the partitions' pins and their diodes crowd.
set runs_over_partition 1
set runs_in_channel     9
set runs_in_west_strip  12
set runs_in_east_band   4
set east_band_margin    12.0
set pin_margin          10.0

proc microns {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# -----------------------------------------------------------------------------
# Gaps in TopMetal1 over the array
# -----------------------------------------------------------------------------

# Blocked are the partitions' supply pins and the top's own straps, both
# upright on TopMetal1, and the vertical channel, which is counted apart.
set blocked [list [list [expr {$channel_middle - 15.0}] [expr {$channel_middle + 15.0}]]]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set left [microns [[$inst getBBox] xMin]]
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} continue
        foreach mpin [$mterm getMPins] {
            foreach shape [$mpin getGeometry] {
                if {[[$shape getTechLayer] getName] ne "TopMetal1"} continue
                lappend blocked [list [expr {$left + [microns [$shape xMin]]}] [expr {$left + [microns [$shape xMax]]}]]
            }
        }
    }
}
foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia] || [[$shape getTechLayer] getName] ne "TopMetal1"} continue
            if {[microns [$shape yMin]] < $array_top && [microns [$shape yMax]] > $array_bottom} {
                lappend blocked [list [microns [$shape xMin]] [microns [$shape xMax]]]
            }
        }
    }
}

# The global router counts capacity by gcell and gives next to none to a
# gcell column that a strap or its spacing touches, so only wholly clear
# gcells count, on the tracks inside them.
set columns {}
for {set gcell [expr {int(ceil($array_left / $gcell_size))}]} {($gcell + 1) * $gcell_size < $array_right} {incr gcell} {
    set low_edge  [expr {$gcell * $gcell_size}]
    set high_edge [expr {$low_edge + $gcell_size}]
    set free 1
    foreach interval $blocked {
        lassign $interval low high
        if {$high_edge > $low - $strap_clearance && $low_edge < $high + $strap_clearance} {
            set free 0
            break
        }
    }
    if {!$free} continue
    set taken 0
    set track [expr {int(ceil(($low_edge - $track_offset) / $track_pitch))}]
    for {set x [expr {$track_offset + $track * $track_pitch}]} {$x < $high_edge && $taken < $runs_over_partition} {set x [expr {$x + $track_pitch}]} {
        if {[llength $columns] && $x - [lindex $columns end] < $run_separation} continue
        lappend columns $x
        incr taken
    }
}
set over_partitions [llength $columns]

# -----------------------------------------------------------------------------
# Strips without rows, and the east band
# -----------------------------------------------------------------------------

# The vertical channel and the west strip hold no cells, so their gcells
# take several runs each on Metal2 and Metal4. The east band holds the
# combiner, so its gcells take fewer, and the strip beside the array is left
# to the partitions' pins.
proc gcell_slots {from to runs} {
    set size $::gcell_size
    set slots {}
    for {set gcell [expr {int(ceil($from / $size))}]} {($gcell + 1) * $size <= $to} {incr gcell} {
        set middle [expr {($gcell + 0.5) * $size}]
        lappend slots {*}[lrepeat $runs $middle]
    }
    return $slots
}
lappend columns {*}[gcell_slots [expr {$channel_middle - 15.0}] [expr {$channel_middle + 15.0}] $runs_in_channel]
lappend columns {*}[gcell_slots $gcell_size $array_left $runs_in_west_strip]
lappend columns {*}[gcell_slots [expr {$array_right + $east_band_margin}] [expr {$die_width - $gcell_size}] $runs_in_east_band]
set columns [lsort -real $columns]

# -----------------------------------------------------------------------------
# Nets between the bands
# -----------------------------------------------------------------------------

# A pin is north or south by its band, and a partition's pin by the edge
# that it stands on. Nets that also reach the east band have room to run
# there, and clock nets, held nets and nets into held cells (the scan enable
# tree) are left as they are.
proc pin_side {x y} {
    upvar array_top top array_bottom bottom array_right right pin_margin margin
    if {$x >= $right} { return east }
    if {$y >= $top - $margin} { return north }
    if {$y <= $bottom + $margin} { return south }
    return array
}

proc iterm_point {iterm} {
    set inst [$iterm getInst]
    set box [expr {[[$inst getMaster] isBlock] ? [$iterm getBBox] : [$inst getBBox]}]
    return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc bterm_point {bterm} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

set crossing {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || [$net isDoNotTouch]} continue
    set driver_side ""
    set held  0
    set sides {}
    set xs {}
    set far_loads {north {} south {}}
    foreach iterm [$net getITerms] {
        lassign [iterm_point $iterm] x y
        set side [pin_side $x $y]
        lappend sides $side
        lappend xs $x
        if {[$iterm isOutputSignal]} {
            set driver_side $side
        } elseif {$side in {north south}} {
            if {[[$iterm getInst] isDoNotTouch]} {
                set held 1
            }
            dict lappend far_loads $side [$iterm getName]
        }
    }
    foreach bterm [$net getBTerms] {
        lassign [bterm_point $bterm] x y
        set side [pin_side $x $y]
        lappend sides $side
        lappend xs $x
        if {[$bterm getIoType] eq "INPUT"} {
            set driver_side $side
        }
    }
    if {"north" ni $sides || "south" ni $sides || "east" in $sides || $driver_side ni {north south} || $held} continue
    set far_side [expr {$driver_side eq "north" ? "south" : "north"}]
    if {![llength [dict get $far_loads $far_side]]} continue
    set middle [lindex [lsort -real $xs] [expr {[llength $xs] / 2}]]
    lappend crossing [list $middle $net $driver_side [dict get $far_loads $far_side]]
}
set crossing [lsort -real -index 0 $crossing]

if {[llength $crossing] > [llength $columns]} {
    utl::error FLW 990 "[llength $crossing] nets cross the array, but only [llength $columns] columns are free."
}

# -----------------------------------------------------------------------------
# Columns by position
# -----------------------------------------------------------------------------

# Nets and columns both run west to east. The total distance between nets
# and their columns, with the earlier nets on earlier columns, is minimized by
# dynamic programming, and no column is given twice.
set net_count    [llength $crossing]
set column_count [llength $columns]
set previous [lrepeat [expr {$column_count + 1}] 0.0]
set choice {}
for {set i 0} {$i < $net_count} {incr i} {
    set wanted [lindex $crossing $i 0]
    set current [lrepeat [expr {$column_count + 1}] 1e30]
    set picks [lrepeat [expr {$column_count + 1}] 0]
    for {set j [expr {$i + 1}]} {$j <= $column_count - ($net_count - $i - 1)} {incr j} {
        set skip [lindex $current [expr {$j - 1}]]
        set take [expr {[lindex $previous [expr {$j - 1}]] + abs([lindex $columns [expr {$j - 1}]] - $wanted)}]
        if {$take < $skip} {
            lset current $j $take
            lset picks $j 1
        } else {
            lset current $j $skip
        }
    }
    lappend choice $picks
    set previous $current
}
set assigned {}
set detour 0.0
set j $column_count
for {set i [expr {$net_count - 1}]} {$i >= 0} {incr i -1} {
    while {![lindex $choice $i $j]} {
        incr j -1
    }
    set column [lindex $columns [expr {$j - 1}]]
    set assigned [linsert $assigned 0 $column]
    set detour [expr {max($detour, abs($column - [lindex $crossing $i 0]))}]
    incr j -1
}

# -----------------------------------------------------------------------------
# Buffer pairs
# -----------------------------------------------------------------------------

# The far buffer takes the loads on the far side, and the near buffer drives
# it. Both and the run between them are held, so that repair neither moves
# the run nor takes the buffers out again. The nets in the bands stay free.
#
# A run in the east band crosses the combiner's logic, where detailed routing
# leads it over the lower layers through some two hundred vias; at the kit's
# 20 ohm a cut two such runs of 1.6 mm came to 4 to 7 ns of slew, over the
# limit. Runs there get a third buffer at their middle, beside the array's
# horizontal channel, which quarters the run's RC delay. Over the partitions
# and in the empty west strip and channel the runs stay straight on the upper
# layers and need none.
set feed_cells {}
set feed_nets  {}
set index 0
set repeated 0
foreach item $crossing column $assigned {
    lassign $item middle net driver_side far_loads
    set north_y [expr {$array_top + $feed_inset}]
    set south_y [expr {$array_bottom - $feed_inset}]
    set near_y [expr {$driver_side eq "north" ? $north_y : $south_y}]
    set far_y  [expr {$driver_side eq "north" ? $south_y : $north_y}]

    set far [insert_buffer -buffer_cell $feed_buffer -load_pins $far_loads -location [list $column $far_y] \
        -buffer_name feed_far_$index -net_name feed_far_$index]
    set near_loads [list "[get_full_name $far]/A"]
    lappend feed_cells [get_full_name $far]
    if {$column > $array_right} {
        set middle_y [expr {($north_y + $south_y) / 2.0}]
        set repeater [insert_buffer -buffer_cell $feed_buffer -load_pins $near_loads -location [list $column $middle_y] \
            -buffer_name feed_middle_$index -net_name feed_half_$index]
        set near_loads [list "[get_full_name $repeater]/A"]
        lappend feed_cells [get_full_name $repeater]
        lappend feed_nets [[[$block findInst [get_full_name $repeater]] findITerm X] getNet]
        incr repeated
    }
    set near [insert_buffer -buffer_cell $feed_buffer -load_pins $near_loads -location [list $column $near_y] \
        -buffer_name feed_near_$index -net_name feed_run_$index]
    lappend feed_cells [get_full_name $near]
    lappend feed_nets [[[$block findInst [get_full_name $near]] findITerm X] getNet]
    incr index
}
utl::info FLW 992 "$repeated runs in the east band have a repeater at their middle."

set_dont_touch $feed_cells
foreach net $feed_nets {
    $net setDoNotTouch 1
}
utl::info FLW 991 [format "Led %d nets between the bands on planned columns, from %d free (%d over the partitions), at most %.0f um aside." \
    $index [llength $columns] $over_partitions $detour]
