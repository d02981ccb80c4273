# =============================================================================
# scan_stitch.tcl : the top's own scan chains, stitched by location
# =============================================================================

# Chains 16 to 19 hold the top's registers on clk, chain 20 those on reg_clk,
# so no chain needs a lockup latch. Chains 0 to 15 run through the partitions
# and stay as the netlist wires them. The bands form a ring round the array
# (north band west to east, east band north to south, south band east to
# west). The clk registers are cut into four runs along that ring. Each chain
# goes out along the outer half of its run and back along the inner half, so
# that both its ends lie at the end of the run nearer the scan pins.

source [file join [file dirname [info script]] geometry.tcl]
lassign [carrier_array] ::array_left ::array_bottom ::array_right ::array_top

set block [ord::get_db_block]
set ::block      $block
set dbu   [$block getDbUnitsPerMicron]
set ::dbu $dbu
set ::die_width  [lindex [ord::get_die_area] 2]
set ::bin_width  10.0

set clock_chains      {clk {16 17 18 19} reg_clk {20}}
set port_buffer_master sg13g2_buf_2

proc centre_of {inst} {
    global dbu
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Position along the ring and depth from the array's edge, in um. Global
# placement may leave a register over the array, which counts with the
# nearest band.
proc ring_position {x y} {
    global array_left array_bottom array_right array_top die_width
    if {$x > $array_left && $x < $array_right && $y > $array_bottom && $y < $array_top} {
        set nearest [lindex [lsort -real -index 0 [list \
            [list [expr {$array_top - $y}] $x $array_top] \
            [list [expr {$y - $array_bottom}] $x $array_bottom] \
            [list [expr {$array_right - $x}] $array_right $y]]] 0]
        lassign $nearest distance x y
    }
    if {$y >= $array_top} {
        return [list $x [expr {$y - $array_top}]]
    }
    if {$x >= $array_right} {
        return [list [expr {$die_width + $array_top - $y}] [expr {$x - $array_right}]]
    }
    if {$y <= $array_bottom} {
        return [list [expr {2 * $die_width + $array_top - $array_bottom - $x}] [expr {$array_bottom - $y}]]
    }
    # the west strip has no rows, so its rare register joins the north band
    return [list $x 0.0]
}

proc output_net {inst} {
    global block
    set q [$inst findITerm Q]
    if {[$q getNet] eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
        $q connect $net
    }
    return [$q getNet]
}

# Port that a clock pin is fed from, through buffers, inverters and gates
proc clock_source {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set input [expr {[$driver findITerm CLK] ne "NULL" ? "CLK" : "A"}]
        if {[$driver findITerm $input] eq "NULL"} {
            return ""
        }
        set net [[$driver findITerm $input] getNet]
    }
    return ""
}

# Registers in bins along the ring, alternate bins outward and inward
proc serpentine {keyed forward} {
    global bin_width
    set binned {}
    foreach item $keyed {
        lassign $item position depth inst
        lappend binned [list [expr {int(floor($position / $bin_width))}] $depth $inst]
    }
    set bins [lsort -integer -unique [lmap item $binned { lindex $item 0 }]]
    if {!$forward} {
        set bins [lreverse $bins]
    }
    set order {}
    set outward 1
    foreach bin $bins {
        set members [lsearch -all -inline -index 0 -integer $binned $bin]
        set members [lsort -real -index 1 [expr {$outward ? "-increasing" : "-decreasing"}] $members]
        lappend order {*}[lmap item $members { lindex $item 2 }]
        set outward [expr {!$outward}]
    }
    return $order
}

# Out along the outer half of a run and back along the inner half
proc out_and_back {keyed} {
    set by_depth [lsort -real -index 1 $keyed]
    set half [expr {[llength $by_depth] / 2}]
    set inner [lrange $by_depth 0 [expr {$half - 1}]]
    set outer [lrange $by_depth $half end]
    return [concat [serpentine $outer 1] [serpentine $inner 0]]
}

proc pin_point {port} {
    global block dbu
    set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc distance_to {inst point} {
    lassign [centre_of $inst] x y
    lassign $point px py
    return [expr {abs($x - $px) + abs($y - $py)}]
}

# Takes a net off once it drives nothing, with the buffers, inverters and
# ties that fed only it.
proc remove_if_dead {net} {
    if {$net eq "NULL" || [llength [$net getBTerms]]} return
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} return
        lappend drivers [$iterm getInst]
    }
    foreach inst $drivers {
        if {![regexp {^sg13g2_(buf|inv|tielo|tiehi)} [[$inst getMaster] getName]]} return
    }
    foreach inst $drivers {
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        foreach input $inputs {
            remove_if_dead $input
        }
    }
    odb::dbNet_destroy $net
}

# -----------------------------------------------------------------------------
# Scan registers, their clocks and synchronizer first stages
# -----------------------------------------------------------------------------

# The clock gates have a scan enable too, but no scan data input. A scan
# register whose scan pins are already wired came so from synthesis, which
# must not use scan registers for logic, since stitching would rewire them.
set registers {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL"} {
        lappend registers $inst
    }
}
foreach inst $registers {
    if {[[$inst findITerm SCD] getNet] ne "NULL" || [[$inst findITerm SCE] getNet] ne "NULL"} {
        utl::error FLW 951 "[$inst getName] has its scan pins in use before stitching."
    }
}

set by_clock [dict create clk {} reg_clk {}]
foreach inst $registers {
    set source [clock_source [$inst findITerm CLK]]
    if {![dict exists $by_clock $source]} {
        utl::error FLW 952 "[$inst getName] is clocked from '$source', not from clk or reg_clk."
    }
    dict lappend by_clock $source $inst
}

# A register whose output goes only to the data input of one other register
# may be a synchronizer's first stage, so it never ends a chain.
set first_stages {}
foreach inst $registers {
    set q_net [[$inst findITerm Q] getNet]
    if {$q_net eq "NULL"} continue
    set loads {}
    foreach iterm [$q_net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] == 1 && [[[lindex $loads 0] getMTerm] getName] eq "D"
        && [[[lindex $loads 0] getInst] findITerm SCD] ne "NULL"} {
        lappend first_stages $inst
    }
}

# -----------------------------------------------------------------------------
# Scan enable
# -----------------------------------------------------------------------------

# Port buffering has put a buffer behind the scan_en pin. Its output carries
# the loads, and the buffer tree is built on it later.
set scan_enable_net [[$block findBTerm scan_en] getNet]
set port_loads {}
foreach iterm [$scan_enable_net getITerms] {
    if {[$iterm isInputSignal]} {
        lappend port_loads $iterm
    }
}
if {[llength $port_loads] == 1 && [string match sg13g2_buf_* [[[[lindex $port_loads 0] getInst] getMaster] getName]]} {
    set scan_enable_net [[[[lindex $port_loads 0] getInst] findITerm X] getNet]
}

# -----------------------------------------------------------------------------
# Chains
# -----------------------------------------------------------------------------

dict for {clock chains} $clock_chains {
    set members [dict get $by_clock $clock]
    set keyed {}
    foreach inst $members {
        lappend keyed [list {*}[ring_position {*}[centre_of $inst]] $inst]
    }
    set keyed [lsort -real -index 0 $keyed]
    set run_size [expr {int(ceil([llength $keyed] / double([llength $chains])))}]

    set run 0
    foreach chain $chains {
        set run_items [lrange $keyed [expr {$run * $run_size}] [expr {($run + 1) * $run_size - 1}]]
        incr run
        set in_point [pin_point "scan_in\[$chain\]"]

        # Both ends go to the end of the run nearer the pins.
        set low  [lindex $run_items 0 2]
        set high [lindex $run_items end 2]
        if {[distance_to $high $in_point] < [distance_to $low $in_point]} {
            set run_items [lmap item $run_items { lreplace $item 0 0 [expr {-[lindex $item 0]}] }]
        }
        set order [out_and_back $run_items]

        # The last register must not be a synchronizer's first stage.
        set tail [llength $order]
        while {$tail > 0 && [lindex $order [expr {$tail - 1}]] in $first_stages} {
            incr tail -1
        }
        if {$tail == 0} {
            utl::error FLW 953 "Chain $chain has no register that may end it."
        }
        set order [concat [lrange $order 0 [expr {$tail - 2}]] [lrange $order $tail end] [lindex $order [expr {$tail - 1}]]]

        # scan_in of the top's own chains had no load until now.
        set scan_in [$block findBTerm "scan_in\[$chain\]"]
        if {[$scan_in getNet] eq "NULL"} {
            $scan_in connect [odb::dbNet_create $block "scan_in_port_$chain"]
        }
        set previous [$scan_in getNet]
        foreach inst $order {
            [$inst findITerm SCE] connect $scan_enable_net
            [$inst findITerm SCD] connect $previous
            set previous [output_net $inst]
        }

        # The port was tied low until now. It gets a buffer of its own under
        # the pin, since the last register also drives logic, and the tie and
        # its buffers go once they drive nothing.
        set scan_out [$block findBTerm "scan_out\[$chain\]"]
        set old_net [$scan_out getNet]
        $scan_out disconnect
        set port_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $port_buffer_master] "scan_out_buffer_$chain"]
        set port_net [odb::dbNet_create $block "scan_out_port_$chain"]
        [$port_buffer findITerm A] connect $previous
        [$port_buffer findITerm X] connect $port_net
        $scan_out connect $port_net
        lassign [pin_point "scan_out\[$chain\]"] x y
        $port_buffer setLocation [expr {round($x * $dbu)}] [expr {round(($y - 10.0) * $dbu)}]
        $port_buffer setPlacementStatus PLACED
        remove_if_dead $old_net

        utl::info FLW 954 "Scan chain $chain on $clock: [llength $order] registers, [[lindex $order 0] getName] to [[lindex $order end] getName]."
    }
}

# Supplies of the port buffers
global_connect
