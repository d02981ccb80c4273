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
global_connect
