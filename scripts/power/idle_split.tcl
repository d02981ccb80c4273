# =============================================================================
# idle_split.tcl : instance power and pin activity of one run
# =============================================================================

# Reads what cell_power.tcl reads, from SPLIT_* variables of the environment
# that idle_split.py sets, and writes one tab-separated line per clock, top
# port, hierarchical pin, leaf instance and leaf pin to SPLIT_OUT.

set libs [lassign $::env(SPLIT_LIBS) cell_lib]
read_liberty $cell_lib
set standard [lmap lib [get_libs *] { get_name $lib }]
foreach lib $libs {
    read_liberty $lib
}
foreach netlist $::env(SPLIT_NETLISTS) {
    read_verilog $netlist
}
link_design $::env(SPLIT_TOP)
read_sdc $::env(SPLIT_SDC)
read_vcd -scope $::env(SPLIT_SCOPE) $::env(SPLIT_ACTIVITY)

set out [open $::env(SPLIT_OUT) w]

# -----------------------------------------------------------------------------
# Clocks and top ports
# -----------------------------------------------------------------------------
foreach clock [all_clocks] {
    set sources [lmap source [get_property $clock sources] { get_full_name $source }]
    puts $out "CLOCK\t[get_name $clock]\t[get_property $clock period]\t[join $sources { }]"
}
foreach port [get_ports *] {
    puts $out "PORT\t[get_full_name $port]\t[get_property $port direction]"
}

# -----------------------------------------------------------------------------
# Instances and their pins
# -----------------------------------------------------------------------------
# A pin without a net is written with an empty net field.
proc net_of {pin} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
        return ""
    }
    return [get_full_name $net]
}

set scene [sta::cmd_scene]
set leaves 0
foreach inst [get_cells -hierarchical *] {
    set name [get_full_name $inst]
    if {[get_property $inst is_hierarchical]} {
        foreach pin [get_pins -quiet -of_objects $inst] {
            puts $out "HPIN\t$name\t[get_full_name $pin]\t[get_property $pin direction]\t[net_of $pin]"
        }
        continue
    }
    set cell [get_lib_cells -of_objects $inst]
    set library [get_name [get_property $cell library]]
    set kind [expr {$library in $standard ? "standard" : "macro"}]
    puts $out "INST\t$name\t[get_name $cell]\t$kind\t[join [sta::instance_power $inst $scene] \t]"
    incr leaves
    foreach pin [get_pins -quiet -of_objects $inst] {
        set direction [get_property $pin direction]
        if {$direction eq "internal"} continue
        lassign [get_property $pin activity] density duty source
        puts $out "PIN\t$name\t[get_property $pin lib_pin_name]\t$direction\t[net_of $pin]\t$density\t$duty\t$source"
    }
}
puts $out "END\t$leaves"
close $out
puts "idle_split: $leaves leaf instances written to $::env(SPLIT_OUT)"
