# =============================================================================
# reset_tree.tcl : reset net rebuilt as a balanced buffer tree
# =============================================================================

# In the flow's mode the reset comes from the synchronizer with time to spare,
# so timing-driven placement strings its 1,700-odd loads into a chain of
# buffers some 60 deep. In shift mode the rst_n pin drives the same net
# through the bypass multiplexer and must reach every register within the
# 8 ns bound. The chain is taken out, and the loads are clustered by place
# into a tree of at most 8 loads a buffer, three levels for this partition.
set reset_fanout 8
set reset_buffer sg13g2_buf_4

set block [ord::get_db_block]
set ::reset_dbu [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Reset net behind the bypass multiplexer
# -----------------------------------------------------------------------------

set bypass ""
foreach iterm [[[$block findBTerm scan_mode] getNet] getITerms] {
    if {[string match sg13g2_mux2_* [[[$iterm getInst] getMaster] getName]]} {
        lappend bypass [$iterm getInst]
    }
}
if {[llength $bypass] != 1} {
    utl::error FLW 940 "Expected one reset bypass multiplexer on scan_mode, found [llength $bypass]."
}
set bypass [lindex $bypass 0]
set reset_net [[$bypass findITerm X] getNet]

# -----------------------------------------------------------------------------
# Chain removal
# -----------------------------------------------------------------------------

set chain {}
set nets [list $reset_net]
while {[llength $nets]} {
    set next {}
    foreach net $nets {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
            lappend chain [$inst getName]
            lappend next [[$inst findITerm X] getNet]
        }
    }
    set nets $next
}
if {[llength $chain]} {
    remove_buffers {*}$chain
}

# -----------------------------------------------------------------------------
# Tree by recursive bisection
# -----------------------------------------------------------------------------

# Loads are {x y pin} in microns; each group is split across its wider
# extent until it holds no more than the fanout.
proc reset_groups {loads fanout} {
    if {[llength $loads] <= $fanout} {
        return [list $loads]
    }
    set xs [lmap load $loads { lindex $load 0 }]
    set ys [lmap load $loads { lindex $load 1 }]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -real -index [expr {$width >= $height ? 0 : 1}] $loads]
    set half [expr {[llength $sorted] / 2}]
    return [concat [reset_groups [lrange $sorted 0 [expr {$half - 1}]] $fanout] \
                   [reset_groups [lrange $sorted $half end] $fanout]]
}

proc reset_load {iterm} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $::reset_dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $::reset_dbu}]
    return [list $x $y [$iterm getName]]
}

set level 0
set tree_buffers {}
while {1} {
    set loads {}
    foreach iterm [$reset_net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads [reset_load $iterm]
        }
    }
    if {[llength $loads] <= $reset_fanout} break
    incr level
    set groups [reset_groups $loads $reset_fanout]
    foreach group $groups {
        set x [expr {[tcl::mathop::+ {*}[lmap load $group { lindex $load 0 }]] / [llength $group]}]
        set y [expr {[tcl::mathop::+ {*}[lmap load $group { lindex $load 1 }]] / [llength $group]}]
        set buffer [insert_buffer -buffer_cell $reset_buffer -load_pins [lmap load $group { lindex $load 2 }] \
            -location [list $x $y] -buffer_name reset_tree_$level -net_name reset_tree_$level]
        lappend tree_buffers [get_full_name $buffer]
    }
    utl::info FLW 941 "Reset tree level $level: [llength $groups] buffers."
}
utl::info FLW 942 "Reset net [$reset_net getName]: [llength $chain] buffers taken out, $level levels built."

# Later repairs see only the flow's mode, in which the reset has time to
# spare, and would string buffers into the tree again. The tree's cells and
# the nets that they drive are held; the net from the multiplexer stays free
# for repair.
set tree_nets {}
foreach name $tree_buffers {
    lappend tree_nets [[[$block findInst $name] findITerm X] getNet]
}
set_dont_touch $tree_buffers
foreach net $tree_nets {
    $net setDoNotTouch 1
}
