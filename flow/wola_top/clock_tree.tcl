# =============================================================================
# clock_tree.tcl : root gate enables, partition clock pins and repair
# =============================================================================

set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Enable registers of the root gates
# -----------------------------------------------------------------------------

# The combiner and the BIST controller each run behind a root clock gate. The
# tree builder balances the ungated branch against the gated tree, which puts
# the retiming register of each enable a whole gated insertion delay behind
# its gate. The register is moved onto the net that clocks the gate and beside
# it, so that the enable path stays short at every corner.

# Synthesis builds these registers, which reset to 1, as cleared ones between
# inverters, so the search passes through inverters and buffers. The local
# gates of the register file, the symbol registers and the input FIFOs take
# their enables straight from logic and stay as built.
set root_gates {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_slgcp_* [[$inst getMaster] getName]]
        && [regexp {u_(combiner|bist)_gate} [$inst getName]]} {
        lappend root_gates $inst
    }
}
if {[llength $root_gates] != 2} {
    utl::error FLW 970 "Expected the combiner's and the BIST controller's root gates, found [llength $root_gates]."
}

foreach gate $root_gates {
    set enable_register ""
    set between {}
    set net [[$gate findITerm GATE] getNet]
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
            lappend between $driver
            set net [[$driver findITerm A] getNet]
        } else {
            break
        }
    }
    if {$enable_register eq ""} {
        utl::error FLW 971 "No register drives the GATE pin of [$gate getName]."
    }

    set gate_clock_net [[$gate findITerm CLK] getNet]
    set enable_clock [$enable_register findITerm CLK]
    if {[$enable_clock getNet] ne $gate_clock_net} {
        $enable_clock disconnect
        $enable_clock connect $gate_clock_net
    }
    set gate_x [[$gate getBBox] xMin]
    set gate_y [[$gate getBBox] yMin]
    foreach inst [concat $between [list $enable_register]] {
        $inst setLocation $gate_x $gate_y
    }
    utl::info FLW 972 "[$enable_register getName] clocked beside [$gate getName] on [$gate_clock_net getName]."
}
detailed_placement

# -----------------------------------------------------------------------------
# Timing repair
# -----------------------------------------------------------------------------

# Port budgets count from the mean clock arrival at the registers, which is
# known only now, so the SDC is read again before repair.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC_FILE)

estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Partition clock pins
# -----------------------------------------------------------------------------

# The tree builder takes each partition's insertion delay from the
# max_clock_tree_path arc of its slow view and reaches the partition's pin
# that much earlier than the top's registers. The pin's arrival plus the
# view's delay at the pin's slew is reported against the registers' mean.
proc view_insertion {library slew} {
    set file [open $library]
    set text [read $file]
    close $file
    set pin [string first {pin("clk")} $text]
    set arc [string first max_clock_tree_path $text $pin]
    if {$pin < 0 || $arc < 0} {
        utl::error FLW 973 "$library has no max_clock_tree_path arc on pin clk."
    }
    regexp -start $arc {cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)} $text -> template values
    set pattern [format {lu_table_template\(%s\)\s*\{[^\}]*index_1\("([^"]+)"\)} $template]
    regexp $pattern $text -> index
    set index  [split $index ,]
    set values [split $values ,]
    for {set i 1} {$i < [llength $index] - 1 && [lindex $index $i] < $slew} {incr i} {}
    set x0 [lindex $index [expr {$i - 1}]]
    set x1 [lindex $index $i]
    set y0 [lindex $values [expr {$i - 1}]]
    set y1 [lindex $values $i]
    return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
}

set register_mean [mean_clock_arrival clk slow]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [get_pins [$inst getName]/clk]
    set arrival   [get_property $pin arrival_max_rise]
    set insertion [view_insertion $::env(CARRIER_SLOW_LIB) [get_property $pin slew_max]]
    set offset    [expr {$arrival + $insertion - $register_mean}]
    utl::info FLW 974 [format "%s/clk at %.3f ns, insertion %.3f ns, registers %+.3f ns from the top's mean of %.3f ns." \
        [$inst getName] $arrival $insertion $offset $register_mean]
    if {abs($offset) > 0.15} {
        utl::warn FLW 975 "[$inst getName]'s registers are clocked more than 0.15 ns off the top's."
    }
}

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

repair_timing_helper
detailed_placement
check_placement -verbose
