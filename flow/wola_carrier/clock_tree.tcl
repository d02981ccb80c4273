# =============================================================================
# clock_tree.tcl : root branch and timing repair on the built tree
# =============================================================================

# -----------------------------------------------------------------------------
# Enable register of the root gate
# -----------------------------------------------------------------------------

# The tree builder balances the ungated branch against the gated tree, which
# puts the enable's retiming register a whole insertion delay behind the gate.
# It is moved onto the net of the gate's clock pin, so that the enable path
# stays short at every corner. Sign-off lists it as a timing offset.

# The root gate is the one on clk whose enable comes straight from a register.
# Group gates take that register's output through their load condition.
# Synthesis builds the register, which resets to 1, as a cleared one between
# inverters, so the search passes through inverters and buffers.
proc enable_register_of {gate} {
    set net [[$gate findITerm GATE] getNet]
    for {set depth 0} {$depth < 3} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} break
        if {[$driver findITerm CLK] ne "NULL"} {
            return $driver
        } elseif {[regexp {^sg13g2_(inv|buf)_} [[$driver getMaster] getName]]} {
            set net [[$driver findITerm A] getNet]
        } else {
            break
        }
    }
    return ""
}

# Gates are looked for through the tree's buffers and inverters from the port.
set block [ord::get_db_block]
set root_gate ""
set enable_register ""
set nets [list [[$block findBTerm clk] getNet]]
while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^sg13g2_(buf|inv)_} $master]} {
            lappend nets [[$inst findITerm [expr {[string match *inv* $master] ? "Y" : "X"}]] getNet]
            continue
        }
        if {![string match sg13g2_slgcp_* $master]} continue
        set register [enable_register_of $inst]
        if {$register ne ""} {
            if {$root_gate ne ""} {
                utl::error FLW 933 "Two clock gates take their enable from a register."
            }
            set root_gate $inst
            set enable_register $register
        }
    }
}
if {$root_gate eq ""} {
    utl::error FLW 931 "No clock gate on the tree of clk takes its enable from a register."
}
set clock_net [[$root_gate findITerm CLK] getNet]

set enable_clock [$enable_register findITerm CLK]
set old_net [$enable_clock getNet]
if {$old_net ne $clock_net} {
    $enable_clock disconnect
    $enable_clock connect $clock_net
}
utl::info FLW 932 "[$enable_register getName] clocked from [$clock_net getName] beside [$root_gate getName]."

# -----------------------------------------------------------------------------
# Timing repair
# -----------------------------------------------------------------------------

# Port budgets count from the mean clock arrival at the registers, which is
# known only now, so the SDC is read again before repair.
set ::clock_tree_built 1
read_sdc $::env(CARRIER_SDC_FILE)

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
