# =============================================================================
# partition_pins.tcl : top's slack at the partitions' pins
# =============================================================================

# One mode at one corner, the partitions read as Liberty views. The inputs
# come from PINS_* variables of the environment, which timing.mk sets.
set mode   $::env(PINS_MODE)
set corner $::env(PINS_CORNER)
set label  "partition pins $mode $corner"

foreach file [list $::env(PINS_NETLIST) $::env(PINS_SPEF) $::env(PINS_SDC) {*}$::env(PINS_LIBS)] {
    if {![file isfile $file] || [file size $file] == 0} {
        puts "FAIL $label: $file is missing or empty"
        exit 1
    }
}

# -----------------------------------------------------------------------------
# Top with its partitions' views
# -----------------------------------------------------------------------------
foreach lib $::env(PINS_LIBS) {
    read_liberty $lib
}
read_verilog $::env(PINS_NETLIST)
link_design wola_top
read_spef $::env(PINS_SPEF)

set ::clock_tree_built 1
read_sdc $::env(PINS_SDC)
set_propagated_clock [all_clocks]

set partitions [get_cells -filter "ref_name == $::env(PINS_PARTITION)" *]
if {[llength $partitions] == 0} {
    puts "FAIL $label: the top holds no $::env(PINS_PARTITION)"
    exit 1
}

# -----------------------------------------------------------------------------
# Worst path into and out of the partitions
# -----------------------------------------------------------------------------
set inputs  {}
set outputs {}
foreach partition $partitions {
    foreach pin [get_pins -of_objects $partition] {
        if {[get_property $pin is_clock]} continue
        if {[get_property $pin direction] eq "input"} {
            lappend inputs $pin
        } else {
            lappend outputs $pin
        }
    }
}

proc worst {way pins delay} {
    if {$way eq "into"} {
        set ends [find_timing_paths -to $pins -path_delay $delay -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    } else {
        set ends [find_timing_paths -through $pins -path_delay $delay -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    }
    set found {}
    foreach path_end $ends {
        if {[$path_end is_unconstrained]} continue
        set slack [$path_end slack]
        if {$found eq "" || $slack < [lindex $found 0]} {
            set start [get_full_name [[[$path_end path] start_path] pin]]
            set end   [get_full_name [$path_end pin]]
            set found [list $slack $start $end]
        }
    }
    return $found
}

set rows 0
foreach way {into out_of} pins [list $inputs $outputs] {
    foreach delay {max min} check {setup hold} {
        set found [worst $way $pins $delay]
        if {$found eq ""} {
            puts "pins: $mode $corner $way $check none"
            continue
        }
        lassign $found slack start end
        puts [format "pins: %s %s %s %s %.3f %s %s" $mode $corner $way $check [sta::time_sta_ui $slack] $start $end]
        incr rows
    }
}
if {$rows == 0} {
    puts "FAIL $label: no path crosses a partition pin"
    exit 1
}
puts "TIMED $label: $rows readings"
