# =============================================================================
# insert.tcl : spare groups placed and tied on a routed layout
# =============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design spare_start.odb spare_start.sdc

set block [ord::get_db_block]
set db    [ord::get_db]

# -----------------------------------------------------------------------------
# Plan
# -----------------------------------------------------------------------------
set spare_cells {}
set removed_fill {}
set table [open $::env(SPARE_CELLS)]
foreach line [split [read $table] "\n"] {
    if {[lindex $line 0] eq "cell"} {
        lappend spare_cells [lrange $line 1 end]
    } elseif {[lindex $line 0] eq "fill"} {
        lappend removed_fill [lindex $line 2]
    }
}
close $table
if {[llength $spare_cells] == 0} {
    utl::error FLW 950 "No spare cells in $::env(SPARE_CELLS)."
}

# -----------------------------------------------------------------------------
# Clock leaves kept free of spares
# -----------------------------------------------------------------------------
# Registers at either end of a port budget with little margin keep their
# leaves as they are, since a spare's load moves their clock arrival. The
# registers are found by walking the netlist through logic cells, forward
# from an input and back from an output, up to registers and macros.
proc clocked {inst} {
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] eq "CLOCK" || [$mterm getName] eq "CLK"} {
            return 1
        }
    }
    return [[$inst getMaster] isBlock]
}

proc clock_net {inst} {
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {([$mterm getSigType] eq "CLOCK" || [$mterm getName] eq "CLK") && [$iterm getNet] ne "NULL"} {
            return [[$iterm getNet] getName]
        }
    }
    return ""
}

proc register_ends {start forward} {
    set ends {}
    set seen {}
    set nets [list $start]
    while {[llength $nets] > 0} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {$net eq "NULL" || [$net isSpecial] || [dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {$forward != [$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[clocked $inst]} {
                dict set ends [$inst getName] $inst
                continue
            }
            foreach next [$inst getITerms] {
                if {$forward ? [$next isOutputSignal] : [$next isInputSignal]} {
                    lappend nets [$next getNet]
                }
            }
        }
    }
    return [dict values $ends]
}

set held_leaves {}
set tight [open $::env(SPARE_TIGHT_PINS)]
foreach line [split [read $tight] "\n"] {
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    set pin [lindex $line 0]
    set direction [lindex $line 1]
    set starts {}
    if {$::env(SPARE_LEVEL) eq "partition"} {
        set bterm [$block findBTerm $pin]
        if {$bterm ne "NULL"} {
            lappend starts [$bterm getNet]
        }
        set forward [expr {$direction eq "input"}]
    } else {
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] isBlock] && [[$inst getMaster] findMTerm $pin] ne "NULL"} {
                set iterm [$inst findITerm $pin]
                if {[$iterm getNet] ne "NULL"} {
                    lappend starts [$iterm getNet]
                }
            }
        }
        set forward [expr {$direction ne "input"}]
    }
    if {[llength $starts] == 0} {
        utl::error FLW 951 "Port budget pin $pin meets no net."
    }
    foreach net $starts {
        foreach inst [register_ends $net $forward] {
            set leaf [clock_net $inst]
            if {$leaf ne "" && ![[$inst getMaster] isBlock]} {
                dict set held_leaves $leaf 1
            }
        }
    }
}
puts "Spares: [dict size $held_leaves] clock leaves held for tight port budgets"

# -----------------------------------------------------------------------------
# Leaves with room
# -----------------------------------------------------------------------------
# A leaf is a net driven by a leaf buffer of the tree. In the partition only
# leaves behind the root gate take a spare, so that the ungated branch keeps
# its load.
proc upstream_cells {net} {
    set cells {}
    while {$net ne "NULL"} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} {
            break
        }
        lappend cells [$driver getName]
        set next NULL
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} {
                set next [$iterm getNet]
            }
        }
        set net $next
    }
    return $cells
}

set leaves {}
foreach inst [$block getInsts] {
    if {![string match "clkbuf_leaf_*" [$inst getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set net [$iterm getNet]
        }
    }
    if {[dict exists $held_leaves [$net getName]]} {
        continue
    }
    if {$::env(SPARE_ROOT_GATE) ne "" && [lsearch -exact [upstream_cells $net] $::env(SPARE_ROOT_GATE)] < 0} {
        continue
    }
    # Only a leaf whose every load is a flop's clock pin; one that clocks an
    # SRAM, a clock gate or further buffers of the tree would move the clock
    # of many sinks below it.
    set sinks 0
    set points {}
    set registers_only 1
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr sinks
            if {![regexp {^sg13g2_s?df} [[[$iterm getInst] getMaster] getName]]
                    || [[$iterm getMTerm] getName] ne "CLK"} {
                set registers_only 0
            }
        }
        set box [[$iterm getInst] getBBox]
        lappend points [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {$registers_only && $sinks > 0} {
        dict set leaves [$net getName] [list $sinks $points]
    }
}
puts "Spares: [dict size $leaves] clock leaves to choose from"

# -----------------------------------------------------------------------------
# Start cells locked, fill taken out
# -----------------------------------------------------------------------------
set start_cells {}
set start_status {}
foreach inst [$block getInsts] {
    lappend start_cells $inst
    lappend start_status [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
}

foreach name $removed_fill {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![string match "sg13g2_fill_*" [[$inst getMaster] getName]]} {
        utl::error FLW 952 "$name is no fill cell of the start layout."
    }
    odb::dbInst_destroy $inst
}
set kept_cells {}
set kept_status {}
foreach inst $start_cells status $start_status {
    if {![catch {$inst getName}]} {
        lappend kept_cells $inst
        lappend kept_status $status
    }
}

# -----------------------------------------------------------------------------
# Spare cells
# -----------------------------------------------------------------------------
set orients {N R0 FS MX S R180 FN MY}
set vdd [$block findNet VDD]
set vss [$block findNet VSS]
set groups {}
foreach entry $spare_cells {
    lassign $entry group name master_name x y orient
    set master [$db findMaster $master_name]
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient [dict get $orients $orient]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    foreach iterm [$inst getITerms] {
        switch [[$iterm getMTerm] getSigType] {
            POWER  { $iterm connect $vdd }
            GROUND { $iterm connect $vss }
        }
    }
    dict lappend groups $group $inst
}

detailed_placement
foreach inst $kept_cells status $kept_status {
    $inst setPlacementStatus $status
}
foreach entry $spare_cells {
    lassign $entry group name master_name x y
    set inst [$block findInst $name]
    set location [$inst getLocation]
    if {[lindex $location 0] != $x || [lindex $location 1] != $y} {
        utl::error FLW 953 "$name moved in legalization to $location."
    }
}
check_placement -verbose

# -----------------------------------------------------------------------------
# Ties
# -----------------------------------------------------------------------------
# Four tie-low cells a group, eight loads at most each, in the order of the
# group's cells.
set tied_pins {
    sdfrbpq_1 {D SCD SCE RESET_B}
    nand2_1 {A B} nor2_1 {A B} a21oi_1 {A1 A2 B1} o21ai_1 {A1 A2 B1}
    mux2_1 {A0 A1 S} xor2_1 {A B} inv_2 {A} buf_4 {A}
}
set route_nets {}
dict for {group insts} $groups {
    set ties {}
    set loads {}
    foreach inst $insts {
        set kind [string range [[$inst getMaster] getName] 7 end]
        if {$kind eq "tielo"} {
            lappend ties $inst
        } elseif {[dict exists $tied_pins $kind]} {
            foreach pin [dict get $tied_pins $kind] {
                lappend loads [$inst findITerm $pin]
            }
        }
    }
    if {[llength $ties] != 4 || [llength $loads] != 30} {
        utl::error FLW 954 "Group $group has [llength $ties] ties and [llength $loads] loads."
    }
    foreach tie $ties index {0 1 2 3} {
        set net [odb::dbNet_create $block [format "spare_g%02d_tie0_%d" $group $index]]
        $net setSigType SIGNAL
        [$tie findITerm L_LO] connect $net
        foreach load [lrange $loads [expr {$index * 8}] [expr {$index * 8 + 7}]] {
            $load connect $net
        }
        lappend route_nets [$net getName]
    }
}

# -----------------------------------------------------------------------------
# Spare flop clocks
# -----------------------------------------------------------------------------
# Each flop takes the nearest leaf that stays within the fanout limit of 8,
# both flops of a group the same one where it has room for two.
set clock_table [open $::env(SPARE_CLOCKS) w]
dict for {group insts} $groups {
    set flops {}
    foreach inst $insts {
        if {[[$inst getMaster] getName] eq "sg13g2_sdfrbpq_1"} {
            lappend flops $inst
        }
    }
    set remaining $flops
    while {[llength $remaining] > 0} {
        set flop [lindex $remaining 0]
        set location [$flop getLocation]
        set best ""
        set best_distance 0
        dict for {name leaf} $leaves {
            lassign $leaf sinks points
            if {$sinks + [llength $remaining] > 8} {
                continue
            }
            set distance inf
            foreach {x y} $points {
                set d [expr {abs($x - [lindex $location 0]) + abs($y - [lindex $location 1])}]
                if {$d < $distance} {
                    set distance $d
                }
            }
            if {$best eq "" || $distance < $best_distance} {
                set best $name
                set best_distance $distance
            }
        }
        if {$best eq ""} {
            if {[llength $remaining] > 1} {
                set remaining [lrange $remaining 0 0]
                continue
            }
            utl::error FLW 955 "No clock leaf with room for [$flop getName]."
        }
        set net [$block findNet $best]
        lassign [dict get $leaves $best] sinks points
        foreach spare $remaining {
            [$spare findITerm CLK] connect $net
            incr sinks
            lappend points {*}[$spare getLocation]
            puts $clock_table "[$spare getName] $best $sinks [expr {$best_distance / 1000.0}]"
        }
        dict set leaves $best [list $sinks $points]
        if {[lsearch -exact $route_nets $best] < 0} {
            lappend route_nets $best
        }
        set remaining {}
        foreach spare $flops {
            if {[[$spare findITerm CLK] getNet] eq "NULL"} {
                lappend remaining $spare
            }
        }
    }
}
close $clock_table

# -----------------------------------------------------------------------------
# Fill and results
# -----------------------------------------------------------------------------
# Spares are kept from any later resize, buffer or removal step.
foreach entry $spare_cells {
    [$block findInst [lindex $entry 1]] setDoNotTouch 1
}

# Sites that the spares left free inside a box take fill of their own name.
filler_placement -prefix SPARE_FILL_ $::env(FILL_CELLS)
check_placement -verbose

set routed [open $::env(SPARE_ROUTE_NETS) w]
puts $routed [join $route_nets "\n"]
close $routed
write_def $::env(SPARE_PLACED_DEF)
write_db $::env(RESULTS_DIR)/spare_placed.odb
