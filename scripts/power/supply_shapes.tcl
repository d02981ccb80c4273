# =============================================================================
# supply_shapes.tcl : supply wires, vias and pins as a table
# =============================================================================

# Writes every shape of VDD and VSS that the grid solver turns into resistors,
# in um, to SHAPES_OUT. Reads SHAPES_LEFS and SHAPES_DEF first when they are
# set, else works on the block that is already loaded.
#   wire     NET LAYER X0 Y0 X1 Y1
#   viametal NET LAYER X0 Y0 X1 Y1            metal of a via
#   pin      NET LAYER X0 Y0 X1 Y1            block pins and macro supply pins
#   cellpin  NET LAYER X0 Y0 X1 Y1            supply pins of standard cells
#   via      NET CUT BOTTOM TOP X0 Y0 X1 Y1 CUTS

if {[info exists ::env(SHAPES_DEF)] && $::env(SHAPES_DEF) ne ""} {
    foreach lef $::env(SHAPES_LEFS) {
        read_lef $lef
    }
    read_def $::env(SHAPES_DEF)
}

set block [ord::get_db_block]
set scale [expr {1.0 / [$block getDbUnitsPerMicron]}]
set out   [open $::env(SHAPES_OUT) w]

proc microns {box} {
    global scale
    format "%.4f\t%.4f\t%.4f\t%.4f" [expr {[$box xMin] * $scale}] [expr {[$box yMin] * $scale}] \
        [expr {[$box xMax] * $scale}] [expr {[$box yMax] * $scale}]
}

# Cuts of a via, block or technology, its metal layers and its metal
# enclosures, which the solver counts as wire
proc via_shapes {box} {
    global scale
    set via [$box getBlockVia]
    if {$via eq "NULL"} {
        set via [$box getTechVia]
    }
    lassign [$box getViaXY] x y
    set cuts 0
    set cut_layer ""
    set metal {}
    foreach shape [$via getBoxes] {
        set layer [$shape getTechLayer]
        if {[$layer getType] eq "CUT"} {
            incr cuts
            set cut_layer [$layer getName]
        } else {
            lappend metal [list [$layer getName] [format "%.4f\t%.4f\t%.4f\t%.4f" \
                [expr {([$shape xMin] + $x) * $scale}] [expr {([$shape yMin] + $y) * $scale}] \
                [expr {([$shape xMax] + $x) * $scale}] [expr {([$shape yMax] + $y) * $scale}]]]
        }
    }
    list $cut_layer [[$via getBottomLayer] getName] [[$via getTopLayer] getName] $cuts $metal
}

# -----------------------------------------------------------------------------
# Special wires and vias
# -----------------------------------------------------------------------------
set count 0
foreach name {VDD VSS} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "supply_shapes: the layout has no net $name"
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                lassign [via_shapes $box] cut bottom top cuts metal
                if {$cuts == 0} {
                    error "supply_shapes: a via of $name at [microns $box] has no cut"
                }
                puts $out "via\t$name\t$cut\t$bottom\t$top\t[microns $box]\t$cuts"
                foreach enclosure $metal {
                    puts $out "viametal\t$name\t[join $enclosure \t]"
                }
            } else {
                puts $out "wire\t$name\t[[$box getTechLayer] getName]\t[microns $box]"
            }
            incr count
        }
    }

    # -------------------------------------------------------------------------
    # Block pins and the supply pins of cells and macros
    # -------------------------------------------------------------------------
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                puts $out "pin\t$name\t[[$box getTechLayer] getName]\t[microns $box]"
            }
        }
    }
    foreach iterm [$net getITerms] {
        set kind [expr {[[[$iterm getInst] getMaster] isBlock] ? "pin" : "cellpin"}]
        foreach geometry [$iterm getGeometries] {
            lassign $geometry layer box
            puts $out "$kind\t$name\t[$layer getName]\t[microns $box]"
        }
    }
}
close $out

if {$count == 0} {
    error "supply_shapes: VDD and VSS have no wires"
}
puts "supply_shapes: $count wires and vias written to $::env(SHAPES_OUT)"
