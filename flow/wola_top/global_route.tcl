# =============================================================================
# global_route.tcl : feedthroughs and partition diodes before global routing
# =============================================================================

set here [file dirname [info script]]
source $here/routing_layers.tcl
source $here/feedthroughs.tcl

# -----------------------------------------------------------------------------
# Diodes at the partitions
# -----------------------------------------------------------------------------

# The antenna check sees a partition only through its abstract, so a long top
# wire into one of its inputs, or from one of its outputs into a top gate, can
# break the rule in the streamed layout while the check passes. Each input
# pin gets a diode just outside the partition, and each top gate that a
# partition output drives gets one beside it.
set block         [ord::get_db_block]
set dbu           [$block getDbUnitsPerMicron]
set diode_master  [[ord::get_db] findMaster sg13g2_antennanp]
set diode_outside 6.0
set ::diode_count 0

# Held nets (the scan enable and reset trees) take their diode too.
proc add_diode {block master net x y} {
    set diode [odb::dbInst_create $block $master "partition_diode_$::diode_count"]
    incr ::diode_count
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    [$diode findITerm A] connect $net
    $net setDoNotTouch $held
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
}

foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        if {[$iterm isInputSignal]} {
            set pin [$iterm getBBox]
            set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
            set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
            set step [expr {round($diode_outside * $dbu)}]
            set edges [list \
                [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $step}]] \
                [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $step}]] \
                [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $step}] $y] \
                [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $step}] $y]]
            lassign [lindex [lsort -integer -index 0 $edges] 0] distance x y
            add_diode $block $diode_master $net $x $y
        } elseif {[$iterm isOutputSignal]} {
            foreach load [$net getITerms] {
                set gate [$load getInst]
                if {![$load isInputSignal] || [[$gate getMaster] isBlock]} continue
                set place [$gate getBBox]
                add_diode $block $diode_master $net [$place xMin] [$place yMin]
            }
        }
    }
}
utl::info FLW 980 "Added $::diode_count diodes at the partitions' pins."

global_connect
detailed_placement
check_placement -verbose
