# =============================================================================
# scan.tcl : new CLIP flops into the combiner's scan chain
# =============================================================================

# The new flops are scan flops from the change list, with their scan pins
# open. They join the top clk chain at the combiner's flop beside which they
# are placed, between it and its successor, in the order of their names.
set block     [ord::get_db_block]
set entry     [$block findInst {u_combiner.product_i\[1\]\[26\]$_DFF_PP0_}]
if {$entry eq "NULL"} {
    error "scan.tcl: no chain entry flop"
}
set entry_out [[$entry findITerm Q] getNet]
set scan_enable [[$entry findITerm SCE] getNet]

set successor_pin ""
foreach iterm [$entry_out getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD"} {
        set successor_pin $iterm
    }
}
if {$successor_pin eq ""} {
    error "scan.tcl: [$entry getName] drives no scan input"
}

set new_flops {}
foreach inst [$block getInsts] {
    if {[string match "u_clip_status.*" [$inst getName]] && [[$inst getMaster] getName] eq "sg13g2_sdfrbpq_1"} {
        lappend new_flops [$inst getName]
    }
}
set new_flops [lsort -dictionary $new_flops]
if {[llength $new_flops] == 0} {
    error "scan.tcl: no new scan flops under u_clip_status"
}

# The scan enable tree is held by dont_touch, which a new load lifts only
# while it is connected.
proc attach {iterm net} {
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
    $net setDoNotTouch $held
}

# Chain
set previous $entry_out
foreach name $new_flops {
    set flop [$block findInst $name]
    attach [$flop findITerm SCE] $scan_enable
    attach [$flop findITerm SCD] $previous
    set previous [[$flop findITerm Q] getNet]
}
attach $successor_pin $previous
puts "scan.tcl: [llength $new_flops] flops between [$entry getName] and [[$successor_pin getInst] getName]"
