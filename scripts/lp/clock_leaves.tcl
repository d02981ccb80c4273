# =============================================================================
# clock_leaves.tcl : leaf buffers of the clock tree and their sinks
# =============================================================================

# Reads the database LAYOUT_ODB and writes, for every cell of the tree that
# drives register clock pins, its master, sink count and the span of its
# sinks, then a summary by gate.
read_db $::env(LAYOUT_ODB)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc is_clock_pin {iterm} {
    set master [[$iterm getInst] getMaster]
    return [expr {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK"
                  && ![string match sg13g2_slgcp_* [$master getName]]
                  && [$master getType] ne "BLOCK"}]
}

# -----------------------------------------------------------------------------
# Leaves
# -----------------------------------------------------------------------------

set report [open $::env(REPORT) w]
puts $report [format "%-40s %-16s %6s %8s" leaf master sinks span_um]
set leaves 0
set sinks_total 0
array set by_master {}
array set by_fanout {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^sg13g2_(buf|inv)_} $master]} continue
    set output ""
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set output [$iterm getNet]
        }
    }
    if {$output eq "" || $output eq "NULL" || [$output getSigType] ne "CLOCK"} continue
    set xs {}
    set ys {}
    foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal] && [is_clock_pin $iterm]} {
            lassign [$iterm getAvgXY] found x y
            lappend xs $x
            lappend ys $y
        }
    }
    if {![llength $xs]} continue
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set span [expr {([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / double($dbu)}]
    puts $report [format "%-40s %-16s %6d %8.1f" [$inst getName] $master [llength $xs] $span]
    incr leaves
    incr sinks_total [llength $xs]
    incr by_master($master)
    incr by_fanout([llength $xs])
}

# -----------------------------------------------------------------------------
# Summary
# -----------------------------------------------------------------------------

puts $report ""
puts $report "leaves $leaves sinks $sinks_total"
foreach master [lsort [array names by_master]] {
    puts $report "master $master $by_master($master)"
}
foreach fanout [lsort -integer [array names by_fanout]] {
    puts $report "fanout $fanout $by_fanout($fanout)"
}
close $report
