# =============================================================================
# clock_tree.tcl : root branch and timing repair on the built tree
# =============================================================================

set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]

# -----------------------------------------------------------------------------
# Root clock gate
# -----------------------------------------------------------------------------

set root_gate ""
foreach iterm [$clock_net getITerms] {
    if {[string match sg13g2_slgcp_* [[[$iterm getInst] getMaster] getName]]} {
        set root_gate [$iterm getInst]
    }
}
if {$root_gate eq ""} {
    utl::error FLW 930 "The root clock gate is not on the net of the clk port."
}

# -----------------------------------------------------------------------------
# Enable register at the root
# -----------------------------------------------------------------------------

# The tree builder balances the ungated branch against the gated tree, which
# puts the enable's retiming register a whole insertion delay behind the gate.
# It is moved onto the port's net beside the gate, so that the enable path
# stays short at every corner. Sign-off lists it as a timing offset.

# Synthesis builds the register, which resets to 1, as a cleared one between
# inverters, so the search passes through inverters and buffers.
set enable_register ""
set net [[$root_gate findITerm GATE] getNet]
for {set depth 0} {$depth < 3 && $enable_register eq ""} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq ""} break
    if {[$driver findITerm CLK] ne "NULL"} {
        set enable_register $driver
    } elseif {[regexp {^sg13g2_(inv|buf)_} [[$driver getMaster] getName]]} {
        set net [[$driver findITerm A] getNet]
    } else {
        break
    }
}
if {$enable_register eq ""} {
    utl::error FLW 931 "No register drives the GATE pin of [$root_gate getName]."
}

set enable_clock [$enable_register findITerm CLK]
set old_net [$enable_clock getNet]
if {$old_net ne $clock_net} {
    $enable_clock disconnect
    $enable_clock connect $clock_net
}
utl::info FLW 932 "[$enable_register getName] clocked from the port beside [$root_gate getName]."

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
