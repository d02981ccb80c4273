# =============================================================================
# port_budgets.tcl : port budgets of one mode at one corner
# =============================================================================

# The inputs come from BUDGET_* variables of the environment, which
# handoff.mk sets.

set design $::env(BUDGET_DESIGN)
set corner $::env(BUDGET_CORNER)
set sdc    $::env(BUDGET_SDC)
set out    $::env(BUDGET_OUT)

foreach file [list $::env(BUDGET_ODB) $::env(BUDGET_SPEF) $sdc {*}$::env(BUDGET_LIBS)] {
    if {![file isfile $file] || [file size $file] == 0} {
        puts "FAIL $design $corner: $file is missing or empty"
        exit 1
    }
}

# -----------------------------------------------------------------------------
# Layout at one corner
# -----------------------------------------------------------------------------
foreach lib $::env(BUDGET_LIBS) {
    read_liberty $lib
}
read_db $::env(BUDGET_ODB)
read_spef $::env(BUDGET_SPEF)

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------
# "sourced" reads the repository's mode file after the tree, as sign-off
# does, so that the helper picks its reference pins at this corner alone.
# "written" reads a hand-off SDC, whose reference pins are fixed.
switch $::env(BUDGET_READ) {
    sourced {
        set ::clock_tree_built 1
        source $sdc
    }
    written {
        read_sdc $sdc
    }
    default {
        puts "FAIL $design $corner: BUDGET_READ must be sourced or written"
        exit 1
    }
}
foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
        set_propagated_clock $clock
    }
}

# -----------------------------------------------------------------------------
# Arrival at each input, required time at each output
# -----------------------------------------------------------------------------
# A port's budget moves with its reference pin's clock arrival, so the
# arrival at an input and the required time at an output carry it as timed.
sta::find_requireds

set rows {}
foreach {direction ports} [list input [all_inputs -no_clocks] output [all_outputs]] {
    foreach port $ports {
        set name [get_full_name $port]
        set vertex [lindex [[sta::get_port_pin_error port $port] vertices] 0]
        foreach side {min max} {
            foreach edge {rise fall} {
                set paths [$vertex path_iterator $edge $side]
                while {[$paths has_next]} {
                    set path [$paths next]
                    set tag [$path tag]
                    if {[string match {*(clock *} $tag]} continue
                    if {![regexp {^\S+ \S+ [v^](?:min|max) (\S+) ([v^]) } $tag -> clock clock_edge]} continue
                    set key [list $name $direction $clock $clock_edge $side $edge]
                    set time [expr {$direction eq "input" ? [$path arrival] : [$path required]}]
                    if {[dict exists $rows $key]} {
                        set worse [expr {($direction eq "input") == ($side eq "max") ? "max" : "min"}]
                        set time [tcl::mathfunc::$worse $time [dict get $rows $key]]
                    }
                    dict set rows $key $time
                }
                $paths finish
            }
        }
    }
}
if {![dict size $rows]} {
    puts "FAIL $design $corner: no clocked port was timed"
    exit 1
}

set file [open $out w]
puts $file "# port\tdirection\tclock\tclock_edge\tside\tedge\tns"
dict for {key time} $rows {
    puts $file "[join $key \t]\t[format %.6f [expr {$time * 1e9}]]"
}
if {[array exists ::clock_arrival::chosen]} {
    foreach label [lsort [array names ::clock_arrival::chosen]] {
        puts $file "# reference\t[join [split $label ,] \t]"
    }
}
close $file
puts "TIMED $design [file tail $sdc] at $corner: [dict size $rows] port budgets"
