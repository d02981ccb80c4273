# =============================================================================
# liberty_timing.tcl : mode constraints and port slacks for the views
# =============================================================================

# Inputs come from LIBERTY_* variables of the environment, which handoff.mk
# sets, since sta passes no arguments to a script.
proc required_files {design files} {
    foreach file $files {
        if {![file isfile $file] || [file size $file] == 0} {
            puts "FAIL $design: $file is missing or empty"
            exit 1
        }
    }
}

# -----------------------------------------------------------------------------
# Mode constraints as the views are written and read
# -----------------------------------------------------------------------------
proc object_names {word} {
    if {![regexp {^_[0-9a-f]+_p_\w+$} [lindex $word 0]]} {
        return $word
    }
    set names [lmap object $word { get_name $object }]
    if {[llength $names] > 6} {
        return "[join [lrange $names 0 2]] and [expr {[llength $names] - 3}] more"
    }
    return [join $names]
}

# Each command that a test on its words picks is left out and listed.
proc leave_out {tests} {
    dict for {command test} $tests {
        rename ::$command ::kept_$command
        proc ::$command {args} [format {
            set words $args
            if {%s} {
                lappend ::left_out "%s [join [lmap word $words { object_names $word }]]"
                return
            }
            ::kept_%s {*}$args
        } $test $command $command]
    }
}

proc restore {tests} {
    dict for {command test} $tests {
        rename ::$command {}
        rename ::kept_$command ::$command
    }
}

# The driving cell comes from the slow library, and the view would count its
# delay into every arc, the clock's too, so it is left out at every corner.
#
# The view writer leaves out every exception that names -to or -through
# points (leave = to_through), since the view can't hold them and the writer
# would otherwise drop them with a warning.
#
# A maximum delay that ignores clock latency can't stand on a view either,
# whose arcs already hold the clock's insertion delay. Both sessions of the
# read-back (leave = latency_free) leave these bounds out and time the paths
# against the clock, as the view's arcs do.
proc read_mode_constraints {sdc leave} {
    set ::left_out {}
    set tests {set_driving_cell 1}
    if {$leave eq "to_through"} {
        foreach command {set_false_path set_max_delay set_min_delay set_multicycle_path} {
            dict set tests $command {[llength [lsearch -all -regexp $words {^-(rise_|fall_)?(to|through)$}]]}
        }
    } elseif {$leave eq "latency_free"} {
        dict set tests set_max_delay {"-ignore_clock_latency" in $words}
    }

    leave_out $tests
    source $sdc
    restore $tests

    set_propagated_clock [all_clocks]
    set_clock_latency -source 0 [all_clocks]
    foreach line $::left_out {
        puts "left out: $line"
    }
}

# -----------------------------------------------------------------------------
# Slack at every port
# -----------------------------------------------------------------------------
# One row a port: setup slack of a rise and a fall, then hold slack of each.
# The slack at a port is that of the worst path through it, so an input gives
# its worst capture inside the block and an output its launch and port check.
# A port that the mode holds constant is marked so, without slacks. The port
# budgets count from the clock pin here, as the constraints give them before
# the tree, so these slacks are not the ports' sign-off slacks. Both sessions
# of a read-back time them alike.
set slack_columns {slack_max_rise slack_max_fall slack_min_rise slack_min_fall}

proc port_slacks {file} {
    set rows {}
    foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
        set row [list [get_full_name $port]]
        set value [sta::pin_sim_logic_value [sta::get_port_pin_error port $port]]
        if {$value in {0 1}} {
            lappend rows [concat $row [lrepeat [llength $::slack_columns] "constant$value"]]
            continue
        }
        foreach column $::slack_columns {
            set slack [get_property $port $column]
            if {[string is double -strict $slack] && ![string match -nocase *inf* $slack]} {
                set slack [format %.6f $slack]
            }
            lappend row $slack
        }
        lappend rows $row
    }
    set out [open $file w]
    puts $out "# port\t[join $::slack_columns \t]"
    foreach row [lsort -dictionary -index 0 $rows] {
        puts $out [join $row \t]
    }
    close $out
    return [llength $rows]
}
