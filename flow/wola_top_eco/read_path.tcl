# =============================================================================
# read_path.tcl : repeaters between the east band and the bridge
# =============================================================================

# CLIP sits beside the combiner in the east band and the register bridge in
# the north band, about 2.2 mm of wire apart. Each net that joins the two
# (the 18 CLIP bits to the read mux, the clear bits back) follows the bands
# round the partitions: along the east band to the north band's row of the
# bridge end, then along the north band. Repeaters stand on that path every
# repeater_pitch um, so that no wire segment is long and the route is the one
# planned here. Loads near the driver stay on its own net.
set block          [ord::get_db_block]
set db             [ord::get_db]
set repeater_pitch 600.0
set long_net       800.0
set near_driver    300.0
set tap_slack      2.5
set dbu            [$block getDbUnitsPerMicron]

# A pin's place, which for a partition's pin is on its edge, not at its origin
proc pin_point {iterm} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
    }
    return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# Partitions, on whose area no repeater can stand
set blocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend blocks [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                            [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
}

# A point on a partition moves to the nearest place beside it.
proc beside_blocks {x y blocks} {
    foreach box $blocks {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
            set moves [list [list [expr {$x - $x0}] [expr {$x0 - 5.0}] $y] \
                            [list [expr {$x1 - $x}] [expr {$x1 + 5.0}] $y] \
                            [list [expr {$y - $y0}] $x [expr {$y0 - 5.0}]] \
                            [list [expr {$y1 - $y}] $x [expr {$y1 + 5.0}]]]
            lassign [lindex [lsort -real -index 0 $moves] 0] distance x y
        }
    }
    return [list $x $y]
}

# Setup slack of a frozen net's driver before the change (eco.tcl)
proc frozen_net_slack {net} {
    if {![info exists ::frozen_slack([$net getName])]} {
        return 1e30
    }
    set slack $::frozen_slack([$net getName])
    if {![string is double -strict $slack]} {
        return 1e30
    }
    return $slack
}

# Frozen nets that new cells read. Where the new loads lie far from the
# driver, would take the net past Liberty's fanout of 8, or load a net with
# less than tap_slack ns of setup slack, they move behind buffers of their
# own beside the driver, in groups of at most 8, so that the frozen net gains
# one short branch for each group. Loads on the bridge's decode nets cost a
# frozen path 0.74 ns without this. Other near loads stay on the net, since a
# buffer for each of them crowds the bridge, whose routing then moves frozen
# neighbours: a tap on every net cost the read path to core_rdata 0.19 ns.
# The one gate that joins the change to a read data bit stays on its frozen
# net.
set taps 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] eq "CLOCK" || ![info exists ::frozen_pins([$net getName])]} {
        continue
    }
    set driver ""
    set new_loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
            continue
        }
        set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        if {[lsearch -exact $::frozen_pins([$net getName]) $pin] < 0
            && ![regexp {^eco_(and|or|xor)_} [[$iterm getInst] getName]]} {
            lappend new_loads $iterm
        }
    }
    if {$driver eq "" || [llength $new_loads] == 0} {
        continue
    }
    set origin [pin_point $driver]
    set far 0
    foreach load $new_loads {
        lassign [pin_point $load] x y
        if {abs($x - [lindex $origin 0]) + abs($y - [lindex $origin 1]) > $near_driver} {
            set far 1
        }
    }
    set critical [expr {[frozen_net_slack $net] < $tap_slack}]
    if {!$far && !$critical && [llength [$net getITerms]] <= 9} {
        continue
    }
    for {set first 0} {$first < [llength $new_loads]} {incr first 8} {
        set group [lrange $new_loads $first [expr {$first + 7}]]
        set name "eco_tap_$taps"
        set tap [odb::dbInst_create $block [$db findMaster sg13g2_buf_4] $name]
        set branch [odb::dbNet_create $block "${name}_out"]
        set held [$net isDoNotTouch]
        $net setDoNotTouch 0
        [$tap findITerm A] connect $net
        $net setDoNotTouch $held
        [$tap findITerm X] connect $branch
        foreach load $group {
            set held [$net isDoNotTouch]
            $net setDoNotTouch 0
            $load disconnect
            $net setDoNotTouch $held
            $load connect $branch
        }
        $tap setLocation [expr {round([lindex $origin 0] * $dbu)}] [expr {round([lindex $origin 1] * $dbu)}]
        $tap setPlacementStatus PLACED
        incr taps
    }
}
puts "read_path.tcl: $taps taps on frozen nets"

# New nets whose pins lie far apart
set long_nets {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] eq "CLOCK" || [info exists ::frozen_pins([$net getName])]} {
        continue
    }
    set xs {}
    set ys {}
    foreach pin [$net getITerms] {
        lassign [pin_point $pin] x y
        lappend xs $x
        lappend ys $y
    }
    if {[llength $xs] < 2} {
        continue
    }
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$span > $long_net} {
        lappend long_nets $net
    }
}

# Repeaters along the planned path
set repeaters 0
foreach net $long_nets {
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } else {
            lappend loads $iterm
        }
    }
    if {$driver eq ""} {
        error "read_path.tcl: [$net getName] has no driver"
    }
    lassign [pin_point $driver] driver_x driver_y

    set far {}
    set far_x 0.0
    set far_y 0.0
    foreach load $loads {
        lassign [pin_point $load] x y
        if {abs($x - $driver_x) + abs($y - $driver_y) > $near_driver} {
            lappend far $load
            set far_x [expr {$far_x + $x}]
            set far_y [expr {$far_y + $y}]
        }
    }
    if {[llength $far] == 0} {
        continue
    }
    set far_x [expr {$far_x / [llength $far]}]
    set far_y [expr {$far_y / [llength $far]}]

    # The path turns once, on the row of the far end: CLIP's bits rise along
    # the east band and run west along the north band to the bridge.
    if {$driver_x > $far_x} {
        set path [list [list $driver_x $driver_y] [list $driver_x $far_y] [list $far_x $far_y]]
    } else {
        set path [list [list $driver_x $driver_y] [list $far_x $driver_y] [list $far_x $far_y]]
    }
    set length 0.0
    foreach from [lrange $path 0 end-1] to [lrange $path 1 end] {
        set length [expr {$length + abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
    }
    set count [expr {int(floor($length / $repeater_pitch))}]

    # The bridge's registers are clocked about 0.6 ns after CLIP's at the
    # fast corner, so the last repeater towards the bridge is a delay cell,
    # which keeps the read path's hold.
    set last_master sg13g2_buf_4
    if {$driver_x > $far_x} {
        set last_master sg13g2_dlygate4sd3_1
    }

    set upstream $net
    for {set index 1} {$index <= $count} {incr index} {
        set distance [expr {$index * $length / ($count + 1)}]
        foreach from [lrange $path 0 end-1] to [lrange $path 1 end] {
            set leg [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
            if {$distance <= $leg} {
                set share [expr {$leg > 0 ? $distance / $leg : 0.0}]
                set x [expr {[lindex $from 0] + $share * ([lindex $to 0] - [lindex $from 0])}]
                set y [expr {[lindex $from 1] + $share * ([lindex $to 1] - [lindex $from 1])}]
                break
            }
            set distance [expr {$distance - $leg}]
        }
        lassign [beside_blocks $x $y $blocks] x y
        set name "[$net getName]_repeater_$index"
        set master [expr {$index == $count ? $last_master : "sg13g2_buf_4"}]
        set repeater [odb::dbInst_create $block [$db findMaster $master] $name]
        set downstream [odb::dbNet_create $block "${name}_out"]
        [$repeater findITerm A] connect $upstream
        [$repeater findITerm X] connect $downstream
        $repeater setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        $repeater setPlacementStatus PLACED
        set upstream $downstream
        incr repeaters
    }
    foreach load $far {
        $load disconnect
        $load connect $upstream
    }
}
puts "read_path.tcl: [llength $long_nets] long nets, $repeaters repeaters"
