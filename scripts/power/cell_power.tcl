# =============================================================================
# cell_power.tcl : standard-cell power of one run's activity
# =============================================================================

# Prints CELL_POWER lines for idle_power.py, which passes the inputs as IDLE_*
# variables of the environment. The standard cells are those of the first
# Liberty file.

set libs [lassign $::env(IDLE_LIBS) cell_lib]
read_liberty $cell_lib
set standard [lmap lib [get_libs *] { get_name $lib }]
foreach lib $libs {
    read_liberty $lib
}
foreach netlist $::env(IDLE_NETLISTS) {
    read_verilog $netlist
}
link_design $::env(IDLE_TOP)
read_sdc $::env(IDLE_SDC)

switch -glob -- $::env(IDLE_ACTIVITY) {
    *.vcd {
        read_vcd -scope $::env(IDLE_SCOPE) $::env(IDLE_ACTIVITY)
    }
    *.saif {
        read_saif -scope $::env(IDLE_SCOPE) $::env(IDLE_ACTIVITY)
    }
    default {
        error "cell_power: $::env(IDLE_ACTIVITY) is neither VCD nor SAIF"
    }
}

# -----------------------------------------------------------------------------
# Sums
# -----------------------------------------------------------------------------
set scene      [sta::cmd_scene]
set standard_w 0.0
set macro_w    0.0
set pins       0
set guessed    0
foreach inst [get_cells -hierarchical *] {
    if {[get_property $inst is_hierarchical]} continue
    set cell [get_lib_cells -of_objects $inst]
    set watts [lindex [sta::instance_power $inst $scene] 3]
    if {[get_name [get_property $cell library]] in $standard} {
        set standard_w [expr {$standard_w + $watts}]
    } else {
        set macro_w [expr {$macro_w + $watts}]
    }
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {[get_property $pin direction] eq "internal"} continue
        incr pins
        if {[lindex [get_property $pin activity] 2] ni {vcd saif user clock constant}} {
            incr guessed
        }
    }
}
puts "CELL_POWER standard_w $standard_w"
puts "CELL_POWER macro_w $macro_w"
puts "CELL_POWER pins $pins"
puts "CELL_POWER guessed $guessed"
