# =============================================================================
# check_views.tcl : one hand-off SDC read back on its views
# =============================================================================

source [file join [file dirname [info script]] load_views.tcl]

set sdc $::env(HANDOFF_SDC)
if {![file isfile $sdc]} {
    puts "FAIL $design: $sdc is missing"
    exit 1
}
read_sdc $sdc

# -----------------------------------------------------------------------------
# Paths against those of the source constraints
# -----------------------------------------------------------------------------
set expected $::env(HANDOFF_TIMING)
set found    $::env(HANDOFF_TIMING_FOUND)
if {![file isfile $expected]} {
    puts "FAIL $design: no paths of the source constraints in $expected"
    exit 1
}
report_corners $found

# At the top the source session warns at every report that clk and reg_clk
# have no common period, where the session on the written file does not. The
# warning is left out of the comparison, since it changes no path.
set reference [open $expected]
set lines_expected [lsearch -all -inline -not -regexp [split [read $reference] \n] {^Warning}]
close $reference
set reference [open $found]
set lines_found [split [read $reference] \n]
close $reference

set warnings [lsearch -all -inline -regexp $lines_found {^Warning}]
if {[llength $warnings]} {
    puts [join $warnings \n]
    puts "FAIL $design: [llength $warnings] warnings while timing [file tail $sdc]"
    exit 1
}

set differing 0
foreach old $lines_expected new $lines_found {
    if {$old ne $new} {
        if {$differing < 5} {
            puts "differs: source '$old', hand-off '$new'"
        }
        incr differing
    }
}
if {$differing} {
    puts "FAIL $design: [file tail $sdc] times $differing report lines apart from its source"
    exit 1
}
puts "READ [file tail $sdc]: [llength [all_clocks]] clocks, paths equal to the source's at [join $corners {, }]"
