# =============================================================================
# taps.tcl : buffers for new loads on frozen nets
# =============================================================================

set block       [ord::get_db_block]
set db          [ord::get_db]
set dbu         [$block getDbUnitsPerMicron]
set near_driver 300.0
set tap_slack   2.5

proc pin_point {iterm} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
    }
    return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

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

# New loads on a frozen net move behind a buffer of their own beside the
# driver, eight at most to a buffer, where they lie far from it, would take
# it past Liberty's fanout of 8, or load a net with little setup slack. The
# partition enables and the port inputs then keep their frozen delays.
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
        if {[lsearch -exact $::frozen_pins([$net getName]) $pin] < 0} {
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
        set name "fix_tap_$taps"
        set tap [odb::dbInst_create $block [$db findMaster sg13g2_buf_4] $name]
        set branch [odb::dbNet_create $block "${name}_out"]
        set held [$net isDoNotTouch]
        $net setDoNotTouch 0
        [$tap findITerm A] connect $net
        foreach load $group {
            $load disconnect
            $load connect $branch
        }
        $net setDoNotTouch $held
        [$tap findITerm X] connect $branch
        $tap setLocation [expr {round([lindex $origin 0] * $dbu)}] [expr {round([lindex $origin 1] * $dbu)}]
        $tap setPlacementStatus PLACED
        incr taps
    }
}
puts "taps.tcl: $taps taps on frozen nets"

# New tie cells with more loads than Liberty's fanout of 8 are split, eight
# loads to a cell, each placed among its loads.
set split 0
foreach inst [$block getInsts] {
    if {![string match "fix_*" [$inst getName]] || ![string match "sg13g2_tie*" [[$inst getMaster] getName]]} {
        continue
    }
    set output ""
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set output $iterm
        }
    }
    set net [$output getNet]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [pin_point $iterm] x y
            lappend loads [list $x $y $iterm]
        }
    }
    set loads [lsort -real -index 0 [lsort -real -index 1 $loads]]
    for {set first 0} {$first < [llength $loads]} {incr first 8} {
        set group [lrange $loads $first [expr {$first + 7}]]
        if {$first == 0} {
            set cell $inst
        } else {
            set cell [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_$first"]
            set branch [odb::dbNet_create $block "[$net getName]_$first"]
            [$cell findITerm [[$output getMTerm] getName]] connect $branch
            foreach load $group {
                set iterm [lindex $load 2]
                $iterm disconnect
                $iterm connect $branch
            }
            incr split
        }
        set x 0.0
        set y 0.0
        foreach load $group {
            set x [expr {$x + [lindex $load 0] / [llength $group]}]
            set y [expr {$y + [lindex $load 1] / [llength $group]}]
        }
        $cell setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        $cell setPlacementStatus PLACED
    }
}
puts "taps.tcl: $split tie cells added"
