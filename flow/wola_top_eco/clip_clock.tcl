# =============================================================================
# clip_clock.tcl : clock buffers under the CLIP gate
# =============================================================================

# Liberty's fanout limit of 8 binds clocks too, so the gate drives three
# buffers of six flops each, grouped by place. Sourced after the new cells
# stand at their first places.
set block    [ord::get_db_block]
set db       [ord::get_db]
set gate     [$block findInst u_clip_status.u_clip_gate.u_cell]
set gate_net [[$gate findITerm GCLK] getNet]
set group_size 6

# The gate takes its clock from the nearest leaf of the free-running clock's
# tree that has room under the fanout limit. The change list's pick, the
# nearest net of equal value, can be a trunk of the tree, and a load there
# delays every register below it: on clknet_2_0_0_clk the register file
# launched 49 ps later.
set gate_place [$gate getLocation]
set clock_pin  [$gate findITerm CLK]
set leaf_net   ""
set nearest    ""
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || ![regexp {^clknet_leaf_[0-9]+_clk$} [$net getName]]} {
        continue
    }
    set sinks [expr {[llength [$net getITerms]] - 1}]
    if {$sinks >= 7} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lassign [[$iterm getInst] getLocation] x y
            set distance [expr {abs($x - [lindex $gate_place 0]) + abs($y - [lindex $gate_place 1])}]
            if {$nearest eq "" || $distance < $nearest} {
                set nearest  $distance
                set leaf_net $net
            }
        }
    }
}
if {$leaf_net eq ""} {
    error "clip_clock.tcl: no leaf of the clock tree has room for the CLIP gate"
}
set old_net [$clock_pin getNet]
set held [$old_net isDoNotTouch]
$old_net setDoNotTouch 0
$clock_pin disconnect
$old_net setDoNotTouch $held
set held [$leaf_net isDoNotTouch]
$leaf_net setDoNotTouch 0
$clock_pin connect $leaf_net
$leaf_net setDoNotTouch $held
puts "clip_clock.tcl: the gate hangs on [$leaf_net getName], [expr {$nearest / 1000.0}] um from its driver"

set sinks {}
foreach iterm [$gate_net getITerms] {
    if {[$iterm getInst] ne $gate} {
        set location [[$iterm getInst] getLocation]
        lappend sinks [list $iterm [lindex $location 1] [lindex $location 0]]
    }
}
set sinks [lsort -integer -index 1 [lsort -integer -index 2 $sinks]]

set group 0
for {set first 0} {$first < [llength $sinks]} {incr first $group_size} {
    set members [lrange $sinks $first [expr {$first + $group_size - 1}]]
    set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_4] "u_clip_status.clkbuf_$group"]
    set net    [odb::dbNet_create $block "u_clip_status.clknet_$group"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $gate_net
    [$buffer findITerm X] connect $net

    set x 0
    set y 0
    foreach member $members {
        set iterm [lindex $member 0]
        $iterm disconnect
        $iterm connect $net
        incr x [lindex $member 2]
        incr y [lindex $member 1]
    }
    $buffer setLocation [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]
    $buffer setPlacementStatus PLACED
    incr group
}
$gate_net setSigType CLOCK
puts "clip_clock.tcl: [llength $sinks] flops under $group buffers"
