# =============================================================================
# buffer_tree.tcl : balanced buffer tree on a high-fanout net
# =============================================================================

# The loads are clustered by place, by recursive bisection, into groups of at
# most the fanout, and each group gets a buffer at its centre. Levels are
# added until the net's own driver has no more than the fanout. A centre over
# the partition array is moved to the nearest band, where the rows are.

source [file join [file dirname [info script]] geometry.tcl]

# Loads are {x y pin} in um; each group is split across its wider extent,
# so that one side holds only full groups.
proc tree_groups {loads fanout} {
    if {[llength $loads] <= $fanout} {
        return [list $loads]
    }
    set xs [lmap load $loads { lindex $load 0 }]
    set ys [lmap load $loads { lindex $load 1 }]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -real -index [expr {$width >= $height ? 0 : 1}] $loads]
    set groups [expr {([llength $sorted] + $fanout - 1) / $fanout}]
    set half [expr {(($groups + 1) / 2) * $fanout}]
    return [concat [tree_groups [lrange $sorted 0 [expr {$half - 1}]] $fanout] \
                   [tree_groups [lrange $sorted $half end] $fanout]]
}

proc tree_load {iterm} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    if {[$iterm getInst] ne "NULL" && [[[$iterm getInst] getMaster] isBlock]} {
        # a partition pin: the middle of its shape
        set box [$iterm getBBox]
    } else {
        set box [[$iterm getInst] getBBox]
    }
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    return [list $x $y [$iterm getName]]
}

proc into_band {x y} {
    lassign [carrier_array] left bottom right top
    if {$x <= $left || $x >= $right || $y <= $bottom || $y >= $top} {
        return [list $x $y]
    }
    set margin 10.0
    set choices [list \
        [list [expr {$top - $y}]   $x [expr {$top + $margin}]] \
        [list [expr {$y - $bottom}] $x [expr {$bottom - $margin}]] \
        [list [expr {$right - $x}] [expr {$right + $margin}] $y]]
    lassign [lindex [lsort -real -index 0 $choices] 0] distance x y
    return [list $x $y]
}

# The leaves get leaf_buffer and the levels above and the root the stronger
# upper_buffer, whose wires run across the die. The root stands beside the
# net's driver, so that repair does not string buffers along the driver's
# own wire. Returns the names of the buffers that it inserted.
proc build_buffer_tree {net leaf_buffer upper_buffer fanout prefix} {
    set level 0
    set buffers {}
    while {1} {
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads [tree_load $iterm]
            }
        }
        if {[llength $loads] <= $fanout} break
        incr level
        set buffer [expr {$level == 1 ? $leaf_buffer : $upper_buffer}]
        set groups [tree_groups $loads $fanout]
        foreach group $groups {
            set x [expr {[tcl::mathop::+ {*}[lmap load $group { lindex $load 0 }]] / [llength $group]}]
            set y [expr {[tcl::mathop::+ {*}[lmap load $group { lindex $load 1 }]] / [llength $group]}]
            set inst [insert_buffer -buffer_cell $buffer -load_pins [lmap load $group { lindex $load 2 }] \
                -location [into_band $x $y] -buffer_name ${prefix}_$level -net_name ${prefix}_$level]
            lappend buffers [get_full_name $inst]
        }
        utl::info FLW 960 "[$net getName] tree level $level: [llength $groups] buffers."
    }

    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads [$iterm getName]
        }
    }
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {[llength $loads] > 1 && $driver ne ""} {
        set dbu [[ord::get_db_block] getDbUnitsPerMicron]
        set box [$driver getBBox]
        set inst [insert_buffer -buffer_cell $upper_buffer -load_pins $loads \
            -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]] \
            -buffer_name ${prefix}_root -net_name ${prefix}_root]
        lappend buffers [get_full_name $inst]
    }
    return $buffers
}

# Holds a tree's cells and the nets that they drive, so that later repair
# neither resizes nor rebuilds it.
proc hold_tree {names} {
    if {![llength $names]} return
    set block [ord::get_db_block]
    foreach name $names {
        [[[$block findInst $name] findITerm X] getNet] setDoNotTouch 1
    }
    set_dont_touch $names
}
