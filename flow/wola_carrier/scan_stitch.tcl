# =============================================================================
# scan_stitch.tcl : four scan chains stitched by location
# =============================================================================

# Chain j runs from scan_in[j] to scan_out[j]. Its first and last registers
# are the free ones nearest its pins, and its body is one quarter of the
# partition, cut into strips by x: down the west half of the strip and up the
# east half, in bands that alternate direction. No chain ends on the first
# stage of a synchronizer.

set chain_count 4
set port_buffer_master sg13g2_buf_2

# Hooks run inside a procedure, so what the procedures below share is global.
set ::band_height 10.0
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set ::block $block
set ::dbu   $dbu

proc centre_of {inst} {
    global dbu
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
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

proc nearest {registers point} {
    lassign $point x y
    set best ""
    set best_distance 1e30
    foreach inst $registers {
        lassign [centre_of $inst] rx ry
        set distance [expr {hypot($rx - $x, $ry - $y)}]
        if {$distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    return $best
}

# Bands from north to south (or back), alternate bands west to east.
proc serpentine {registers upward} {
    global band_height
    set keyed {}
    foreach inst $registers {
        lassign [centre_of $inst] x y
        set band [expr {int(floor($y / $band_height))}]
        lappend keyed [list $band $x $inst]
    }
    set order {}
    set bands [lsort -integer -unique [lmap item $keyed { lindex $item 0 }]]
    if {!$upward} {
        set bands [lreverse $bands]
    }
    set eastward 1
    foreach band $bands {
        set members [lsearch -all -inline -index 0 -integer $keyed $band]
        set members [lsort -real -index 1 [expr {$eastward ? "-increasing" : "-decreasing"}] $members]
        lappend order {*}[lmap item $members { lindex $item 2 }]
        set eastward [expr {!$eastward}]
    }
    return $order
}

# -----------------------------------------------------------------------------
# Scan registers and synchronizer first stages
# -----------------------------------------------------------------------------

# The root clock gate has a scan enable too, but no scan data input. A scan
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
        utl::error FLW 921 "[$inst getName] has its scan pins in use before stitching."
    }
}

# A register whose output goes only to the data input of one other register
# may be a synchronizer's first stage, so it never ends a chain. This also
# passes over the stages of delay lines, which costs nothing.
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
# Chain ends at the pins
# -----------------------------------------------------------------------------

# The first and last register of each chain are brought under their pins,
# where legalization settles them, so that the scan ports too are registered
# within 50 um.
proc pin_point {port} {
    global block dbu
    set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {[$box yMin] / double($dbu)}]]
}

proc move_under {inst point} {
    global block dbu
    lassign $point x y
    set width  [expr {[[$inst getMaster] getWidth] / double($dbu)}]
    set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
    $inst setLocation [expr {round(($x - $width / 2) * $dbu)}] [expr {round(($y - 2 * $height) * $dbu)}]
}

# Registers held under other pins (placement.tcl) stay where they are.
if {![info exists ::pinned_cells]} {
    set ::pinned_cells {}
}

set pool $registers
set heads {}
set tails {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set in_point  [pin_point "scan_in\[$chain\]"]
    set out_point [pin_point "scan_out\[$chain\]"]
    set candidates {}
    foreach inst $pool {
        if {$inst ni $::pinned_cells} {
            lappend candidates $inst
        }
    }
    set head [nearest $candidates $in_point]
    set pool [lsearch -all -inline -not -exact $pool $head]
    set candidates {}
    foreach inst $pool {
        if {$inst ni $first_stages && $inst ni $::pinned_cells} {
            lappend candidates $inst
        }
    }
    set tail [nearest $candidates $out_point]
    set pool [lsearch -all -inline -not -exact $pool $tail]
    move_under $head $in_point
    move_under $tail $out_point
    set out_points($chain) $out_point
    lappend heads $head
    lappend tails $tail
}

# -----------------------------------------------------------------------------
# Chain bodies by strip
# -----------------------------------------------------------------------------

set by_x [lmap inst $pool { list [lindex [centre_of $inst] 0] $inst }]
set by_x [lmap item [lsort -real -index 0 $by_x] { lindex $item 1 }]
set strip_size [expr {int(ceil([llength $by_x] / double($chain_count)))}]

set scan_en_net [[$block findBTerm scan_en] getNet]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set strip [lrange $by_x [expr {$chain * $strip_size}] [expr {($chain + 1) * $strip_size - 1}]]
    set half  [expr {[llength $strip] / 2}]
    set order [concat [lindex $heads $chain] \
        [serpentine [lrange $strip 0 [expr {$half - 1}]] 0] \
        [serpentine [lrange $strip $half end] 1] \
        [lindex $tails $chain]]

    set scan_in_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set previous $scan_in_net
    foreach inst $order {
        [$inst findITerm SCE] connect $scan_en_net
        [$inst findITerm SCD] connect $previous
        set previous [output_net $inst]
    }

    # The port was tied low until now, so port buffering passed it over. It
    # gets a buffer of its own under the pin, since the last register also
    # drives logic. The tie cell goes once it drives nothing.
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set old_net [$scan_out getNet]
    $scan_out disconnect
    set port_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $port_buffer_master] "scan_out_buffer_$chain"]
    set port_net [odb::dbNet_create $block "scan_out_port_$chain"]
    [$port_buffer findITerm A] connect $previous
    [$port_buffer findITerm X] connect $port_net
    $scan_out connect $port_net
    move_under $port_buffer $out_points($chain)
    $port_buffer setPlacementStatus PLACED
    if {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0} {
        set loads 0
        foreach iterm [$old_net getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            }
        }
        if {$loads == 0} {
            foreach iterm [$old_net getITerms] {
                odb::dbInst_destroy [$iterm getInst]
            }
            odb::dbNet_destroy $old_net
        }
    }

    utl::info FLW 920 "Scan chain $chain: [llength $order] registers, [[lindex $heads $chain] getName] to [[lindex $tails $chain] getName]."
}

# Supplies of the scan port buffers
global_connect
