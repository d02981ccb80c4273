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

# The gate takes its clock from a buffer of its own beside the tree's leaf
# buffer that the change list named, on that buffer's input net. The leaf's
# own sink, the register file's gate, then keeps its arrival: with the CLIP
# gate on the leaf net, the register file launched 23 ps later and the read
# path to core_rdata lost that much.
set clock_pin  [$gate findITerm CLK]
set leaf_net   [$clock_pin getNet]
set leaf_buffer ""
foreach iterm [$leaf_net getITerms] {
    if {[$iterm isOutputSignal]} {
        set leaf_buffer [$iterm getInst]
    }
}
if {$leaf_buffer eq ""} {
    error "clip_clock.tcl: [$leaf_net getName] has no driver"
}
set parent_net [[$leaf_buffer findITerm A] getNet]
set root       [odb::dbInst_create $block [$leaf_buffer getMaster] u_clip_status.clkbuf_root]
set root_net   [odb::dbNet_create $block u_clip_status.clknet_root]
$root_net setSigType CLOCK
foreach net [list $leaf_net $parent_net] {
    lappend clock_holds [$net isDoNotTouch]
    $net setDoNotTouch 0
}
$clock_pin disconnect
[$root findITerm A] connect $parent_net
[$root findITerm X] connect $root_net
$clock_pin connect $root_net
foreach net [list $leaf_net $parent_net] held $clock_holds {
    $net setDoNotTouch $held
}
$root setLocation {*}[$leaf_buffer getLocation]
$root setPlacementStatus PLACED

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
