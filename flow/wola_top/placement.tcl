# =============================================================================
# placement.tcl : scan chains and buffer trees after global placement
# =============================================================================

set here [file dirname [info script]]

source $here/scan_stitch.tcl
source $here/buffer_tree.tcl

# -----------------------------------------------------------------------------
# Scan enable tree
# -----------------------------------------------------------------------------

# scan_en reaches every scan register, both clock gates and the four
# partitions. Sign-off holds it by case analysis in every mode, where repair
# no longer sees it, so its tree is built here, eight loads to a buffer.
# Later repairs see scan_en only through the flow's hold checks, and would
# resize, restring and rebuild the tree as logic, so the tree is held.
set scan_enable_buffers [build_buffer_tree $scan_enable_net sg13g2_buf_4 sg13g2_buf_8 8 scan_enable_tree]
hold_tree $scan_enable_buffers
utl::info FLW 961 "scan_en tree: [llength $scan_enable_buffers] buffers."

# -----------------------------------------------------------------------------
# Reset trees
# -----------------------------------------------------------------------------

# Each reset is selected by scan_mode, between its synchronizer and its pin.
# In shift mode the pin drives the net through that multiplexer and must
# reach every register and partition within the reset's one-period bound,
# while the flow times only the synchronizer's side, which has time to spare,
# so repair strings the loads into long chains. Each net gets a balanced tree
# of its own instead, held like the scan enable tree.
set scan_mode_nets [list [[$block findBTerm scan_mode] getNet]]
foreach iterm [[lindex $scan_mode_nets 0] getITerms] {
    if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
        lappend scan_mode_nets [[[$iterm getInst] findITerm X] getNet]
    }
}
set reset_muxes {}
foreach net $scan_mode_nets {
    foreach iterm [$net getITerms] {
        if {[string match sg13g2_mux2_* [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "S"} {
            lappend reset_muxes [$iterm getInst]
        }
    }
}
if {[llength $reset_muxes] != 2} {
    utl::error FLW 962 "Expected the core and register port reset multiplexers on scan_mode, found [llength $reset_muxes]."
}

foreach mux $reset_muxes {
    set reset_net [[$mux findITerm X] getNet]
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
    # remove_buffers with no name strips every buffer of the design.
    if {[llength $chain]} {
        remove_buffers {*}$chain
    }
    set reset_buffers [build_buffer_tree $reset_net sg13g2_buf_4 sg13g2_buf_8 8 reset_tree_[$mux getName]]
    hold_tree $reset_buffers
    utl::info FLW 963 "Reset net [$reset_net getName]: [llength $chain] buffers taken out, [llength $reset_buffers] in its tree."
}

# -----------------------------------------------------------------------------
# Partition reset branch
# -----------------------------------------------------------------------------

# In shift mode the core reset runs from its pin through the multiplexer and
# the top's tree to each partition's rst_n, and on through the partition's own
# bypass and tree to its farthest flop. Flat timing over both levels found that
# path 0.715 ns over the reset's one-period bound with the partition pins at
# the leaves of the top's tree, four levels and 2.4 ns down. The four pins
# are therefore taken off the tree and driven by a branch of their own: a
# strong buffer beside the multiplexer and one buffer beside each pin.
proc new_buffer {master name x y} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set inst  [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    return $inst
}

proc new_net {name} {
    return [odb::dbNet_create [ord::get_db_block] $name]
}

set partition_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm rst_n]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
        utl::error FLW 964 "Partition [$inst getName] has no connected rst_n."
    }
    lappend partition_pins $pin
}

# The multiplexer that feeds the pins, back through the tree's buffers
set driver [lindex $partition_pins 0]
set core_mux ""
for {set depth 0} {$depth < 12 && $core_mux eq ""} {incr depth} {
    set net [$driver getNet]
    set source ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set source [$iterm getInst]
        }
    }
    if {$source eq ""} break
    if {[lsearch -exact $reset_muxes $source] >= 0} {
        set core_mux $source
    } else {
        set driver [$source findITerm A]
        if {$driver eq "NULL"} break
    }
}
if {$core_mux eq ""} {
    utl::error FLW 965 "No reset multiplexer found behind the partitions' rst_n."
}

set mux_box [$core_mux getBBox]
set dbu     [$block getDbUnitsPerMicron]
set trunk_x [expr {[$mux_box xMin] / double($dbu)}]
set trunk_y [expr {[$mux_box yMin] / double($dbu)}]
set trunk   [new_buffer sg13g2_buf_16 reset_partition_trunk $trunk_x $trunk_y]
set trunk_net [new_net reset_partition_trunk_out]
[$trunk findITerm A] connect [[$core_mux findITerm X] getNet]
[$trunk findITerm X] connect $trunk_net
set branch [list [$trunk getName]]
foreach pin $partition_pins {
    set name  [[$pin getInst] getName]
    set box   [$pin getBBox]
    lassign [into_band [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                       [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]] x y
    set leaf     [new_buffer sg13g2_buf_8 reset_partition_$name $x $y]
    set leaf_net [new_net reset_partition_${name}_out]
    [$leaf findITerm A] connect $trunk_net
    [$leaf findITerm X] connect $leaf_net
    set old_net [$pin getNet]
    $old_net setDoNotTouch 0
    $pin disconnect
    $pin connect $leaf_net
    lappend branch [$leaf getName]
    # A tree buffer left without loads goes, with its net.
    set loads 0
    foreach iterm [$old_net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    if {$loads == 0} {
        foreach iterm [$old_net getITerms] {
            if {[$iterm isOutputSignal]} {
                set unloaded [$iterm getInst]
                utl::info FLW 967 "Tree buffer [$unloaded getName] lost its last load and goes."
                $unloaded setDoNotTouch 0
                odb::dbInst_destroy $unloaded
            }
        }
        odb::dbNet_destroy $old_net
    } else {
        $old_net setDoNotTouch 1
    }
}
hold_tree $branch
utl::info FLW 966 "The partitions' rst_n pins hang on a branch of their own off [$core_mux getName]."
global_connect
