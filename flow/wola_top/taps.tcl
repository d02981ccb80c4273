# =============================================================================
# taps.tcl : the five TopMetal2 supply taps of each rail
# =============================================================================

source [file join [file dirname [info script]] geometry.tcl]
lassign [carrier_array] array_left array_bottom array_right array_top channel_middle

set block      [ord::get_db_block]
set tech       [ord::get_db_tech]
set topmetal1  [$tech findLayer TopMetal1]
set topmetal2  [$tech findLayer TopMetal2]
set die        [ord::get_die_area]
set die_width  [lindex $die 2]
set die_height [lindex $die 3]

proc dbu {microns} { return [ord::microns_to_dbu $microns] }

# Shapes of a net on one layer, as {x1 y1 x2 y2} in um
proc net_shapes {net layer} {
    set shapes {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne [$layer getName]} continue
            lappend shapes [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
                                 [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
        }
    }
    return $shapes
}

# -----------------------------------------------------------------------------
# TopMetal1 off the partitions
# -----------------------------------------------------------------------------
# pdngen runs some of the top's TopMetal1 straps on over the array, wherever
# the partitions' own straps leave room. Over a partition that layer is the
# only one left to the top's signals, and the partition's straps already join
# the TopMetal2 straps, so each such strap is cut back to the bands, together
# with its TopVia2 cuts over the array.
foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
        set cut {}
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $topmetal1} continue
            set left   [ord::dbu_to_microns [$box xMin]]
            set right  [ord::dbu_to_microns [$box xMax]]
            set bottom [ord::dbu_to_microns [$box yMin]]
            set top    [ord::dbu_to_microns [$box yMax]]
            if {$right <= $array_left || $left >= $array_right || $top <= $array_bottom || $bottom >= $array_top} continue
            if {$left > $channel_middle - 15.0 && $right < $channel_middle + 15.0} continue
            lappend cut [list $box $left $right $bottom $top]
        }
        foreach item $cut {
            lassign $item box left right bottom top
            set type [$box getWireShapeType]
            odb::dbSBox_destroy $box
            if {$bottom < $array_bottom} {
                odb::dbSBox_create $swire $topmetal1 [dbu $left] [dbu $bottom] [dbu $right] [dbu $array_bottom] $type
            }
            if {$top > $array_top} {
                odb::dbSBox_create $swire $topmetal1 [dbu $left] [dbu $array_top] [dbu $right] [dbu $top] $type
            }
            foreach via [$swire getWires] {
                if {![$via isVia]} continue
                set x [ord::dbu_to_microns [expr {([$via xMin] + [$via xMax]) / 2}]]
                set y [ord::dbu_to_microns [expr {([$via yMin] + [$via yMax]) / 2}]]
                if {$x > $left && $x < $right && $y > $array_bottom && $y < $array_top} {
                    odb::dbSBox_destroy $via
                }
            }
        }
        if {[llength $cut]} {
            utl::info FLW 6 "$name: [llength $cut] TopMetal1 straps cut back to the bands."
        }
    }
}

proc add_tap {bterm layer x1 y1 x2 y2} {
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin $layer [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]
    $pin setPlacementStatus FIRM
}

# -----------------------------------------------------------------------------
# Taps per rail
# -----------------------------------------------------------------------------
# West and east: 10 um of the TopMetal2 strap that reaches the die edge
# nearest each row's outer (pin) edge, among those that cross the row, so
# that the tap feeds the partitions without a detour through a spine. North:
# a pad on the channel trunk at the north edge, joined to the trunk by TopVia2.
set tap_length 10.0
set pad_height 20.0
set pad_inset  1.5

# pdngen makes a pin wherever a strap ends on the die edge. The taps replace
# those pins.
foreach {name type} {VDD POWER VSS GROUND} {
    set net   [$block findNet $name]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        set bterm [odb::dbBTerm_create $net $name]
    }
    foreach pin [$bterm getBPins] {
        odb::dbBPin_destroy $pin
    }
    $bterm setSigType $type
    $bterm setIoType INOUT
    $bterm setSpecial

    set straps [net_shapes $net $topmetal2]
    foreach height [list $array_bottom $array_top] {
        foreach {edge x1 x2} [list west 0 $tap_length east [expr {$die_width - $tap_length}] $die_width] {
            set best {}
            foreach strap $straps {
                lassign $strap left bottom right top
                if {($edge eq "west" && $left > 0) || ($edge eq "east" && $right < $die_width)} continue
                if {$bottom < $array_bottom || $top > $array_top} continue
                set distance [expr {abs(($bottom + $top) / 2 - $height)}]
                if {$best eq "" || $distance < [lindex $best 0]} {
                    set best [list $distance $bottom $top]
                }
            }
            if {$best eq ""} {
                utl::error FLW 3 "$name has no TopMetal2 strap at the $edge edge"
            }
            add_tap $bterm $topmetal2 $x1 [lindex $best 1] $x2 [lindex $best 2]
        }
    }

    set trunk {}
    foreach shape [net_shapes $net $topmetal1] {
        lassign $shape left bottom right top
        if {$top >= $die_height && abs(($left + $right) / 2 - $channel_middle) < 15.0} {
            set trunk $shape
        }
    }
    if {$trunk eq ""} {
        utl::error FLW 4 "$name has no TopMetal1 trunk in the vertical channel"
    }
    # TopMetal2 wider than 5 um needs 5 um of space, so the pads stand
    # narrower than the trunks below them.
    lassign $trunk left bottom right top
    set left  [expr {$left + $pad_inset}]
    set right [expr {$right - $pad_inset}]
    set pad_bottom [expr {$die_height - $pad_height}]
    set swire [odb::dbSWire_create $net ROUTED]
    odb::dbSBox_create $swire $topmetal2 [dbu $left] [dbu $pad_bottom] [dbu $right] [dbu $die_height] STRIPE

    # The landing is one via array over the whole overlap. Drawn as single
    # cuts, each cut was a via of its own, and the grid analysis put a solver
    # node's current, which many cuts share, on one of them.
    set cut_size    0.9
    set cut_pitch   1.96
    set enclosure   0.5
    set columns [expr {int(($right - $left - 2 * $enclosure - $cut_size) / $cut_pitch) + 1}]
    set rows    [expr {int(($die_height - $pad_bottom - 2 * $enclosure - $cut_size) / $cut_pitch) + 1}]
    set via [odb::dbVia_create $block "tap_${name}_TopVia2_${rows}x${columns}"]
    set params [odb::new_dbViaParams]
    $params setCutLayer     [$tech findLayer TopVia2]
    $params setBottomLayer  $topmetal1
    $params setTopLayer     $topmetal2
    $params setXCutSize     [dbu $cut_size]
    $params setYCutSize     [dbu $cut_size]
    $params setXCutSpacing  [dbu [expr {$cut_pitch - $cut_size}]]
    $params setYCutSpacing  [dbu [expr {$cut_pitch - $cut_size}]]
    foreach setting {setXBottomEnclosure setYBottomEnclosure setXTopEnclosure setYTopEnclosure} {
        $params $setting [dbu $enclosure]
    }
    $params setNumCutRows   $rows
    $params setNumCutCols   $columns
    $via setViaGenerateRule [$tech findViaGenerateRule viagen67]
    $via setViaParams $params
    odb::dbSBox_create $swire $via [dbu [expr {($left + $right) / 2}]] [dbu [expr {($pad_bottom + $die_height) / 2}]] STRIPE
    utl::info FLW 7 "$name: north tap landed by [expr {$rows * $columns}] TopVia2 cuts in one array."
    add_tap $bterm $topmetal2 $left $pad_bottom $right $die_height
}
