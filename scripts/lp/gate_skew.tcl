# =============================================================================
# gate_skew.tcl : clock arrival by gate and at the port registers
# =============================================================================

# One corner to a session (SKEW_CORNER), since with several corners loaded a
# pin's arrival mixes them. Reads SKEW_LIBS, SKEW_ODB and SKEW_SDC and writes
# SKEW_REPORT: for each clock gate on clk the registers behind it and their
# arrival (min, mean, max), the offset of each gated group's mean from that of
# the root gate's registers, and the mean arrival at the port registers.
foreach library $::env(SKEW_LIBS) {
    read_liberty $library
}
read_db $::env(SKEW_ODB)
set ::clock_tree_built 1
read_sdc $::env(SKEW_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set block [ord::get_db_block]

proc is_register {inst} {
    return [string match sg13g2_*df* [[$inst getMaster] getName]]
}

proc arrival {inst} {
    return [get_property [get_pins -of_objects [get_cells [$inst getName]] -filter "name == CLK"] arrival_max_rise]
}

# -----------------------------------------------------------------------------
# Registers behind each gate
# -----------------------------------------------------------------------------

# Buffers and inverters of the tree are passed through; a register clocked
# straight from clk counts under the port.
proc registers_behind {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets current]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[is_register $inst] && [[$iterm getMTerm] getName] eq "CLK"} {
                lappend found $inst
            } elseif {[regexp {^sg13g2_(buf|inv)_} $master]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend nets [$out getNet]
                    }
                }
            }
        }
    }
    return $found
}

proc statistics {values} {
    set sum 0.0
    foreach value $values {
        set sum [expr {$sum + $value}]
    }
    set sorted [lsort -real $values]
    return [list [lindex $sorted 0] [expr {$sum / [llength $values]}] [lindex $sorted end]]
}

# The tree builder may put buffers ahead of a gate to balance it, so gates
# are looked for through buffers and inverters from the port.
set groups {}
set nets [list [[$block findBTerm clk] getNet]]
while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_slgcp_* $master]} {
            set registers [registers_behind [[$inst findITerm GCLK] getNet]]
            if {[llength $registers]} {
                lappend groups [list [$inst getName] $registers]
            }
        } elseif {[regexp {^sg13g2_(buf|inv)_} $master]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend nets [$out getNet]
                }
            }
        }
    }
}
if {![llength $groups]} {
    utl::error FLW 950 "No clock gate on clk drives registers."
}

# The root gate drives the most registers.
set groups [lsort -integer -decreasing -command {apply {{a b} {
    expr {[llength [lindex $a 1]] - [llength [lindex $b 1]]}}}} $groups]
set root_mean ""

set report [open $::env(SKEW_REPORT) w]
puts $report "corner $::env(SKEW_CORNER)"
puts $report [format "%-36s %6s %8s %8s %8s %8s" gate flops min_ns mean_ns max_ns offset_ps]
foreach group $groups {
    lassign $group gate registers
    lassign [statistics [lmap inst $registers {arrival $inst}]] low mean high
    if {$root_mean eq ""} {
        set root_mean $mean
    }
    puts $report [format "%-36s %6d %8.3f %8.3f %8.3f %8.1f" $gate [llength $registers] \
        $low $mean $high [expr {1000.0 * ($mean - $root_mean)}]]
}

# -----------------------------------------------------------------------------
# Port registers
# -----------------------------------------------------------------------------

# Registers within two buffers, inverters or multiplexers of a signal pin, as
# the floorplan places them
proc next_cells {net} {
    set cells {}
    foreach iterm [$net getITerms] {
        lappend cells [list [$iterm getInst] [$iterm isInputSignal]]
    }
    return $cells
}

set port_registers {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL" || [$bterm getNet] eq "NULL"} continue
    if {[$bterm getName] in {clk rst_n} || [string match scan_* [$bterm getName]]} continue
    set input [expr {[$bterm getIoType] eq "INPUT"}]
    set nets [list [$bterm getNet]]
    for {set depth 0} {$depth < 3 && [llength $nets]} {incr depth} {
        set next {}
        foreach net $nets {
            foreach cell [next_cells $net] {
                lassign $cell inst is_input
                if {$is_input != $input} continue
                if {[is_register $inst]} {
                    lappend port_registers $inst
                } elseif {[regexp {^sg13g2_(buf|inv|mux2|mux4)_} [[$inst getMaster] getName]]} {
                    foreach other [$inst getITerms] {
                        if {[$other getNet] eq "NULL" || [$other getNet] eq $net} continue
                        if {[$other isOutputSignal] == $input || [$other isInputSignal] == !$input} {
                            if {[[$other getMTerm] getSigType] eq "SIGNAL"} {
                                lappend next [$other getNet]
                            }
                        }
                    }
                }
            }
        }
        set nets $next
    }
}
set port_registers [lsort -unique $port_registers]
lassign [statistics [lmap inst $port_registers {arrival $inst}]] low mean high
puts $report [format "port_registers %d min %.3f mean %.3f max %.3f" [llength $port_registers] $low $mean $high]
close $report
