# =============================================================================
# port_registers.tcl : clock gates and port registers beside their pins
# =============================================================================

# Every input is registered within 50 um of its pin and every output comes
# from a register within 50 um. These registers, the clock gates and the
# reset synchronizer are put under their pins and held FIRM through global
# placement, which then gathers their logic around them. placement.tcl frees
# them again for legalization.

# Hooks run inside a procedure, so what the procedures below share is global.
set block [ord::get_db_block]
set core  [$block getCoreArea]
set ::dbu        [$block getDbUnitsPerMicron]
set ::site_width 0.48
set ::core_left  [expr {[$core xMin] / double($::dbu)}]
set ::core_right [expr {[$core xMax] / double($::dbu)}]

# Registers are found through buffers, inverters and multiplexers, so that a
# register with a load enable counts as the port's register.
proc is_register {inst} {
    return [string match sg13g2_*df* [[$inst getMaster] getName]]
}

proc is_passing_cell {inst} {
    return [regexp {^sg13g2_(buf|inv|mux2|mux4)_} [[$inst getMaster] getName]]
}

proc registers_after {net depth} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_register $inst]} {
            lappend found $inst
        } elseif {$depth > 0 && [is_passing_cell $inst]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend found {*}[registers_after [$out getNet] [expr {$depth - 1}]]
                }
            }
        }
    }
    return [lsort -unique $found]
}

proc register_before {net depth} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[is_register $inst]} {
            return $inst
        }
        if {$depth > 0 && [is_passing_cell $inst]} {
            foreach in [$inst getITerms] {
                if {[$in isInputSignal] && [$in getNet] ne "NULL"} {
                    set found [register_before [$in getNet] [expr {$depth - 1}]]
                    if {$found ne ""} {
                        return $found
                    }
                }
            }
        }
    }
    return ""
}

# Rows under the north edge, highest first, each with the intervals taken so
# far. A cell goes into the highest row where it fits within reach of the
# target.
set ::top_rows [lrange [lsort -integer -decreasing -index 0 [lmap row [$block getRows] {
    list [lindex [$row getOrigin] 1] [$row getOrient]
}]] 0 11]
set ::taken {}
proc place_near {inst x_target} {
    global taken top_rows site_width core_left core_right dbu
    set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
    set x_start [expr {round(($x_target - $width / 2 - $core_left) / $site_width) * $site_width + $core_left}]
    for {set row 0} {$row < [llength $top_rows]} {incr row} {
        for {set step 0} {$step < 80} {incr step} {
            set shift [expr {($step % 2 ? 1 : -1) * (($step + 1) / 2) * $site_width}]
            set x [expr {max($core_left, min($core_right - $width, $x_start + $shift))}]
            set free 1
            if {[dict exists $taken $row]} {
                foreach {left right} [dict get $taken $row] {
                    if {$x < $right && $x + $width > $left} {
                        set free 0
                        break
                    }
                }
            }
            if {$free} {
                dict lappend taken $row $x [expr {$x + $width}]
                lassign [lindex $top_rows $row] y orient
                $inst setOrient $orient
                $inst setLocation [expr {round($x * $dbu)}] $y
                $inst setPlacementStatus FIRM
                return 1
            }
        }
    }
    utl::warn FLW 904 "No room under the pins for [$inst getName]."
    return 0
}

proc pin_x {bterm} {
    global dbu
    set box [[lindex [$bterm getBPins] 0] getBBox]
    return [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
}

# -----------------------------------------------------------------------------
# Clock gates on clk
# -----------------------------------------------------------------------------

# Every gate on the port's net, the root gate and any group gate beside it,
# goes under the clk pin, so that each sink stays one gate from the pin. The
# retiming register of the root gate's enable follows with the clk_en pin.
set clock_net [[$block findBTerm clk] getNet]
set clock_gates {}
foreach iterm [$clock_net getITerms] {
    if {[string match sg13g2_slgcp_* [[[$iterm getInst] getMaster] getName]]} {
        lappend clock_gates [$iterm getInst]
    }
}
if {![llength $clock_gates]} {
    utl::error FLW 905 "No clock gate on the net of clk."
}
foreach gate [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $clock_gates] {
    place_near $gate [pin_x [$block findBTerm clk]]
}

# -----------------------------------------------------------------------------
# Reset synchronizer
# -----------------------------------------------------------------------------

set reset_port [$block findBTerm rst_n]
set reset_registers {}
foreach iterm [[$reset_port getNet] getITerms] {
    if {[is_register [$iterm getInst]]} {
        lappend reset_registers [$iterm getInst]
    }
}
foreach inst [lsort -unique $reset_registers] {
    place_near $inst [pin_x $reset_port]
}

# -----------------------------------------------------------------------------
# Port registers
# -----------------------------------------------------------------------------

# scan_in and scan_out get their registers when the chains are stitched, and
# scan_en and scan_mode are static controls with no register.
set placed 0
set missing {}
foreach bterm [$block getBTerms] {
    set port [$bterm getName]
    if {[$bterm getSigType] ne "SIGNAL"} continue
    if {$port in {clk rst_n} || [string match scan_* $port]} continue
    set net [$bterm getNet]
    if {[$bterm getIoType] eq "INPUT"} {
        set registers [registers_after $net 2]
    } else {
        set registers [register_before $net 2]
    }
    if {![llength $registers]} {
        lappend missing $port
        continue
    }
    foreach inst $registers {
        if {[$inst getPlacementStatus] ne "FIRM"} {
            incr placed [place_near $inst [pin_x $bterm]]
        }
    }
}

if {[llength $missing]} {
    utl::warn FLW 906 "Ports with no register at the pin: $missing"
}
utl::info FLW 907 "Placed $placed port registers and [llength $clock_gates] clock gates under the north edge."
