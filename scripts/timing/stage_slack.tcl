# =============================================================================
# stage_slack.tcl : worst slack of one flow stage at one corner
# =============================================================================

# Sign-off times one corner at a time with its capacitance scaled, so every
# stage's wires here take the corner's factor too (STAGE_CAP_FACTOR), the
# early stages' estimates as well as the final extraction.
set stage  $::env(STAGE_NAME)
set corner $::env(STAGE_CORNER)
set work   $::env(STAGE_WORK)

foreach library $::env(STAGE_LIBS) {
    read_liberty $library
}
read_db $::env(STAGE_DB)
source $::env(LAYER_PARASITICS_FILE)

# -----------------------------------------------------------------------------
# Parasitics at the corner
# -----------------------------------------------------------------------------
set nominal $work/${stage}_${corner}_nominal.spef
switch $::env(STAGE_PARASITICS) {
    placement {
        estimate_parasitics -placement -spef_file $nominal
    }
    global_routing {
        estimate_parasitics -global_routing -spef_file $nominal
    }
    default {
        set nominal $::env(STAGE_PARASITICS)
    }
}

# The corner's copy differs from the nominal file in its capacitance unit
# alone.
set scaled $work/${stage}_${corner}.spef
set source [open $nominal]
set target [open $scaled w]
set unit_found 0
while {[gets $source line] >= 0} {
    if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} {
        puts $target "*C_UNIT [expr {$value * $::env(STAGE_CAP_FACTOR)}] $unit"
        set unit_found 1
        break
    }
    puts $target $line
}
fcopy $source $target
close $source
close $target
if {!$unit_found} {
    error "stage_slack.tcl: $nominal has no capacitance unit line"
}
read_spef $scaled

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------
# The port budgets ask for clock arrivals while the SDC is read, so the
# parasitics are there first. Loads set after that reach the timer only when
# the parasitics are read again.
if {$::env(STAGE_CLOCKS_BUILT)} {
    set ::clock_tree_built 1
}
read_sdc $::env(STAGE_SDC)
if {$::env(STAGE_CLOCKS_BUILT)} {
    set_propagated_clock [all_clocks]
}
read_spef $scaled

# A driver without parasitics would be timed as an ideal wire, so the session
# stops on one. Tie cells drive constants, whose nets the estimates leave out.
report_parasitic_annotation -report_unannotated > $work/${stage}_${corner}_annotation.rpt
set stream [open $work/${stage}_${corner}_annotation.rpt]
set annotation [read $stream]
close $stream
if {![regexp {Found \d+ unannotated drivers} $annotation]
    || ![regexp {Found 0 partially unannotated drivers} $annotation]} {
    error "stage_slack.tcl: $stage at $corner has partly annotated drivers or no annotation report"
}
set bare {}
foreach line [split $annotation \n] {
    if {[regexp {^\s+(\S+)$} $line -> name]} {
        set cell [get_cells -of_objects [get_pins $name]]
        if {![string match "*tie*" [get_property $cell ref_name]]} {
            lappend bare $name
        }
    }
}
if {[llength $bare]} {
    error "stage_slack.tcl: $stage at $corner has [llength $bare] drivers without parasitics, such as [lindex $bare 0]"
}

# -----------------------------------------------------------------------------
# Worst slack
# -----------------------------------------------------------------------------
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold  [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "stage_slack: %-8s %-5s setup %+.3f hold %+.3f" $stage $corner $setup $hold]
report_checks -path_delay max -group_path_count 5 -format end > $work/${stage}_${corner}_setup.rpt
report_checks -path_delay min -group_path_count 5 -format end > $work/${stage}_${corner}_hold.rpt
file delete $scaled
