# =============================================================================
# flat_ir.tcl : static drop of one flat grid from the supply taps
# =============================================================================

# OpenROAD passes no arguments to a script, so the inputs come from FLAT_*
# variables of the environment, which flat_grid.py sets. Instance powers
# arrive already scaled to the analysed power.

foreach lef $::env(FLAT_LEFS) {
    read_lef $lef
}
read_def $::env(FLAT_DEF)
set block  [ord::get_db_block]
set out    $::env(FLAT_OUT)
set supply $::env(FLAT_SUPPLY)

# -----------------------------------------------------------------------------
# Supply pins of every cell and SRAM
# -----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

# -----------------------------------------------------------------------------
# Instance power
# -----------------------------------------------------------------------------
set watts [dict create]
set table [open $::env(FLAT_POWER)]
gets $table
while {[gets $table line] >= 0} {
    lassign [split $line \t] name power
    dict set watts $name $power
}
close $table

set given   0
set missing {}
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[dict exists $watts $name]} {
        set_pdnsim_inst_power -inst [$inst getName] -power [dict get $watts $name]
        incr given
    } elseif {[[$inst getMaster] getType] ni {CORE_SPACER CORE_WELLTAP}} {
        lappend missing $name
    }
}
puts "flat_ir: power given to $given instances"
if {[llength $missing]} {
    puts "FLAT_UNPOWERED [llength $missing] [lrange $missing 0 4]"
}

# -----------------------------------------------------------------------------
# Sources at the taps
# -----------------------------------------------------------------------------
# One square source on each tap, as large as the tap's shorter side.
set scale [expr {1.0 / [$block getDbUnitsPerMicron]}]
foreach {net volts} [list VDD $supply VSS 0.0] {
    set sources [open $out/$net.vsrc w]
    set count 0
    foreach bterm [[$block findNet $net] getBTerms] {
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                set x    [expr {([$box xMin] + [$box xMax]) / 2 * $scale}]
                set y    [expr {([$box yMin] + [$box yMax]) / 2 * $scale}]
                set size [expr {min([$box getDX], [$box getDY]) * $scale}]
                puts $sources "$x, $y, $size, $volts"
                incr count
            }
        }
    }
    close $sources
    puts "FLAT_TAPS $net $count"
}

# -----------------------------------------------------------------------------
# Analysis
# -----------------------------------------------------------------------------
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -error_file $out/$net.open.rpt} message]} {
        puts "FLAT_GRID_OPEN $net $message"
        continue
    }
    analyze_power_grid -net $net -vsrc $out/$net.vsrc \
        -voltage_file $out/$net.voltage.csv \
        -enable_em -em_outfile $out/$net.current.csv \
        -error_file $out/$net.errors.rpt
}

set ::env(SHAPES_OUT) $out/supply_shapes.tsv
source [file join [file dirname [info script]] supply_shapes.tcl]
