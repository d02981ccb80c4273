# =============================================================================
# abstract.tcl : LEF abstract and netlist of the routed partition
# =============================================================================

set results $::env(RESULTS_DIR)
set design  $::env(DESIGN_NAME)

read_db $results/6_final.odb

# Metal1 to Metal5 are closed over the whole partition. The writer closes
# TopMetal1 too, over the supply pins, although the partition has no other
# shape there. That layer's obstruction is taken out again, so that the top's
# TopVia2 land on the pins without meeting it.
set raw_lef $results/${design}_closed.lef
write_abstract_lef -bloat_occupied_layers $raw_lef

set source [open $raw_lef]
set target [open $results/$design.lef w]
set in_obstruction 0
set skipping 0
foreach line [split [string trimright [read $source] \n] \n] {
    set words [string trim $line]
    if {$words eq "OBS"} {
        set in_obstruction 1
    } elseif {$in_obstruction && $words eq "END"} {
        set in_obstruction 0
        set skipping 0
    } elseif {$in_obstruction && [string match "LAYER *" $words]} {
        set skipping [string match "LAYER TopMetal1 *" $words]
    }
    if {!$skipping} {
        puts $target $line
    }
}
close $source
close $target

set physical_cells {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^sg13g2_(fill|decap|antennanp)} [$master getName]]} {
            lappend physical_cells [$master getName]
        }
    }
}
write_verilog -remove_cells $physical_cells $results/${design}_netlist.v
