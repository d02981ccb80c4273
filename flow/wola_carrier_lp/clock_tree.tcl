# =============================================================================
# clock_tree.tcl : root delay, tree snapshot, then release 1.0's hook
# =============================================================================

set here  [file dirname [info script]]
set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Port registers
# -----------------------------------------------------------------------------

# Registers within two buffers, inverters or multiplexers of a signal pin, as
# the floorplan places them
proc is_register {inst} {
    return [string match sg13g2_*df* [[$inst getMaster] getName]]
}

proc port_registers {block} {
    set found {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] ne "SIGNAL" || [$bterm getNet] eq "NULL"} continue
        if {[$bterm getName] in {clk rst_n} || [string match scan_* [$bterm getName]]} continue
        set input [expr {[$bterm getIoType] eq "INPUT"}]
        set nets [list [$bterm getNet]]
        for {set depth 0} {$depth < 3 && [llength $nets]} {incr depth} {
            set next {}
            foreach net $nets {
                foreach iterm [$net getITerms] {
                    if {[$iterm isInputSignal] != $input} continue
                    set inst [$iterm getInst]
                    if {[is_register $inst]} {
                        lappend found $inst
                    } elseif {[regexp {^sg13g2_(buf|inv|mux2|mux4)_} [[$inst getMaster] getName]]} {
                        foreach other [$inst getITerms] {
                            if {[$other getNet] eq "NULL" || [$other getNet] eq $net} continue
                            if {[[$other getMTerm] getSigType] ne "SIGNAL"} continue
                            if {[$other isOutputSignal] == $input} {
                                lappend next [$other getNet]
                            }
                        }
                    }
                }
            }
            set nets $next
        }
    }
    return [lsort -unique $found]
}

# With both corners loaded the latest arrival is the slow corner's.
proc mean_arrival {registers} {
    estimate_parasitics -placement
    set sum 0.0
    foreach inst $registers {
        set pin [get_pins -of_objects [get_cells [$inst getName]] -filter "name == CLK"]
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$sum / [llength $registers]}]
}

# -----------------------------------------------------------------------------
# Root delay
# -----------------------------------------------------------------------------

# Leaves of up to eight registers take levels out of the tree, so its
# registers see the clock earlier than in release 1.0. The frozen top's tree
# and port budgets count on release 1.0's arrival at the port registers, so
# buffers ahead of every gate and branch give that time back without changing
# the skew between them. The target is release 1.0's mean arrival at the slow
# corner on its own tree as built, read the same way. Buffers go in at the pin
# one at a time, each the candidate that brings the arrival nearest the
# target, until none brings it nearer.
proc insert_root_buffer {block master_name index} {
    set port [$block findBTerm clk]
    set net  [$port getNet]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    set inst    [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] clock_root_delay_$index]
    set delayed [odb::dbNet_create $block clock_root_delayed_$index]
    $delayed setSigType CLOCK
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $delayed
    }
    [$inst findITerm A] connect $net
    [$inst findITerm X] connect $delayed

    set pin_box [[lindex [$port getBPins] 0] getBBox]
    set anchor  [[[lindex $loads 0] getInst] getLocation]
    $inst setLocation [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [lindex $anchor 1]
    $inst setPlacementStatus PLACED
    global_connect
    return [list $inst $delayed]
}

proc remove_root_buffer {inst delayed} {
    set net [[$inst findITerm A] getNet]
    [$inst findITerm A] disconnect
    [$inst findITerm X] disconnect
    foreach iterm [$delayed getITerms] {
        $iterm disconnect
        $iterm connect $net
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $delayed
}

set registers [port_registers $block]
set target    $::env(CLOCK_PORT_ARRIVAL_NS)
set arrival   [mean_arrival $registers]
utl::info FLW 961 [format "Port registers (%d) at %.3f ns on the tree as built, target %.3f ns." \
    [llength $registers] $arrival $target]

# One buffer or a pair, each tried at the pin, and the nearest kept
set choices {}
foreach first $::env(CLOCK_ROOT_DELAY_CELLS) {
    lappend choices [list $first]
    foreach second $::env(CLOCK_ROOT_DELAY_CELLS) {
        lappend choices [list $first $second]
    }
}
set best {}
set best_arrival $arrival
foreach choice $choices {
    set inserted {}
    set index 0
    foreach master_name $choice {
        lappend inserted [insert_root_buffer $block $master_name $index]
        incr index
    }
    set trial [mean_arrival $registers]
    foreach buffer [lreverse $inserted] {
        remove_root_buffer {*}$buffer
    }
    utl::info FLW 962 [format "Trial %s at the clk pin: port registers at %.3f ns." [join $choice " then "] $trial]
    if {abs($trial - $target) < abs($best_arrival - $target)} {
        set best $choice
        set best_arrival $trial
    }
}

set index 0
foreach master_name $best {
    insert_root_buffer $block $master_name $index
    incr index
}
utl::info FLW 960 [format "Root delay %s at the clk pin: port registers at %.3f ns." \
    [expr {[llength $best] ? [join $best " then "] : "none"}] [mean_arrival $registers]]
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Reset branch of the group gates' enables
# -----------------------------------------------------------------------------

# Each group gate is open while the partition is in reset, so the reset net
# reaches the cells that form the gates' enables. In shift mode the rst_n pin
# drives that net through the bypass multiplexer, within the top's bound of
# one period from the pin. Taken from the leaves of the reset tree, which
# lies behind the buffers that repair strings from the multiplexer, the
# enables missed that bound by 0.402 ns at the slow corner in the flat timing
# over both levels (runs/r18_release_1_2.rst), though the cells stand beside
# the multiplexer. Their reset inputs move to a buffer of their own on the
# multiplexer's output, held like the tree.
proc reset_gate_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# True if the net is the reset net or lies behind it through buffers only
proc behind_reset {net reset_net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        if {$net eq $reset_net} {
            return 1
        }
        set driver [reset_gate_driver $net]
        if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
            return 0
        }
        set net [[$driver findITerm A] getNet]
        if {$net eq "NULL"} {
            return 0
        }
    }
    return 0
}

set bypass {}
foreach iterm [[[$block findBTerm scan_mode] getNet] getITerms] {
    if {[string match sg13g2_mux2_* [[[$iterm getInst] getMaster] getName]]} {
        lappend bypass [$iterm getInst]
    }
}
if {[llength $bypass] != 1} {
    utl::error FLW 970 "Expected one reset bypass multiplexer on scan_mode, found [llength $bypass]."
}
set bypass [lindex $bypass 0]
set reset_net [[$bypass findITerm X] getNet]

set enable_resets {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_slgcp_* [[$inst getMaster] getName]]} continue
    set enable_net [[$inst findITerm GATE] getNet]
    if {$enable_net eq "NULL"} continue
    set driver [reset_gate_driver $enable_net]
    if {$driver eq ""} continue
    foreach iterm [$driver getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        if {[behind_reset [$iterm getNet] $reset_net]} {
            lappend enable_resets $iterm
        }
    }
}
set enable_resets [lsort -unique $enable_resets]
# Eight group gates, some sharing one enable cell where their conditions are
# equal; the root gate's enable takes no reset.
if {[llength $enable_resets] < 1 || [llength $enable_resets] > 8} {
    utl::error FLW 971 "Expected one to eight gate enables on the reset net, found [llength $enable_resets]."
}

set branch     [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] reset_gate_enable_buffer]
set branch_net [odb::dbNet_create $block reset_gate_enable]
# The tree's leaf nets are held against repair, so each is freed for the
# move and held again.
foreach iterm $enable_resets {
    set leaf [$iterm getNet]
    set held [$leaf isDoNotTouch]
    $leaf setDoNotTouch 0
    $iterm disconnect
    $iterm connect $branch_net
    $leaf setDoNotTouch $held
}
[$branch findITerm A] connect $reset_net
[$branch findITerm X] connect $branch_net
# Beside the multiplexer; the hook's detailed placement legalizes it.
set mux_location [$bypass getLocation]
$branch setLocation [lindex $mux_location 0] [lindex $mux_location 1]
$branch setPlacementStatus PLACED
global_connect
$branch setDoNotTouch 1
$branch_net setDoNotTouch 1
utl::info FLW 972 "Reset branch: [llength $enable_resets] gate enable inputs moved to a buffer on [$reset_net getName]."
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Tree as built
# -----------------------------------------------------------------------------

# The skew between gated and free sinks is judged before repair can pad or
# resize anything, so that database is kept.
write_db $::env(RESULTS_DIR)/4_1_cts_tree.odb

source [file join $here .. wola_carrier clock_tree.tcl]

# -----------------------------------------------------------------------------
# Clock cells left without a load
# -----------------------------------------------------------------------------

# The tree builder gives the root gate's enable register a leaf of its own on
# clk, and release 1.0's hook then moves that register beside the gate. The
# leaf's buffer is left driving nothing, so it is taken out.
set removed 0
set again 1
while {$again} {
    set again 0
    foreach inst [$block getInsts] {
        if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} continue
        set output ""
        set input ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                set output [$iterm getNet]
            } elseif {[$iterm isInputSignal]} {
                set input $iterm
            }
        }
        if {$output eq "" || $output eq "NULL" || [$output getSigType] ne "CLOCK"} continue
        if {[llength [$output getITerms]] > 1 || [llength [$output getBTerms]]} continue
        $input disconnect
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
        incr removed
        set again 1
    }
}
utl::info FLW 963 "Removed $removed clock cells left without a load."
