# =============================================================================
# flat_timing.tcl : setup, hold and boundary skew across both levels
# =============================================================================

# One mode at one corner. sta passes no arguments to a script, so the inputs
# come from FLAT_* variables of the environment, which checks.mk sets.

set mode   $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set label  "flat timing $mode $corner"

foreach lib $::env(FLAT_LIBS) {
    read_liberty $lib
}
read_verilog $::env(FLAT_TOP_NETLIST)
read_verilog $::env(FLAT_PARTITION_NETLIST)
link_design wola_top

# -----------------------------------------------------------------------------
# Partitions linked as netlists
# -----------------------------------------------------------------------------
set partitions [get_cells -filter "ref_name == $::env(FLAT_PARTITION)" *]
if {[llength $partitions] == 0} {
    puts "FAIL $label: the top holds no $::env(FLAT_PARTITION)"
    exit 1
}
foreach partition $partitions {
    set name [get_full_name $partition]
    if {[get_property $partition is_hierarchical] != 1} {
        puts "FAIL $label: $name is a library cell, not the partition's netlist"
        exit 1
    }
}

# -----------------------------------------------------------------------------
# Parasitics and constraints
# -----------------------------------------------------------------------------
if {$::env(FLAT_TOP_SPEF) ne ""} {
    read_spef $::env(FLAT_TOP_SPEF)
}
if {$::env(FLAT_PARTITION_SPEF) ne ""} {
    foreach partition $partitions {
        read_spef -path [get_full_name $partition] $::env(FLAT_PARTITION_SPEF)
    }
}
set parasitics [lmap {level file} [list top $::env(FLAT_TOP_SPEF) partitions $::env(FLAT_PARTITION_SPEF)] {
    if {$file eq ""} continue
    set level
}]

# With the top's tree not built, a clock port's driving cell would see the
# whole unbuffered clock net and put several ns in front of every partition.
# The clock ports then get no driving cell.
if {$::env(FLAT_CLOCKS) eq "partitions"} {
    rename set_driving_cell sdc_set_driving_cell
    proc set_driving_cell {args} {
        set clock_ports [lmap clock [all_clocks] { get_full_name [lindex [$clock sources] 0] }]
        set ports [lmap port [lindex $args end] {
            if {[get_full_name $port] in $clock_ports} continue
            set port
        }]
        if {[llength $ports]} {
            sdc_set_driving_cell {*}[lrange $args 0 end-1] $ports
        }
    }
}
# With both trees built, the constraints' port budgets count from the mean
# clock arrival at the registers. The clock tree flag must be set before the
# SDC is read, else every budget counts from the ideal edge and each input
# loses a whole clock latency of hold slack.
if {$::env(FLAT_CLOCKS) eq "all"} {
    set ::clock_tree_built 1
}
read_sdc $::env(FLAT_SDC)

switch $::env(FLAT_CLOCKS) {
    all {
        # both trees built
        set_propagated_clock [all_clocks]
    }
    partitions {
        # The top's clocks stay ideal. Each partition's tree is timed from the
        # cells on its clock pin's net.
        foreach partition $partitions {
            set net [get_nets [get_full_name $partition]/$::env(FLAT_PARTITION_CLOCK)]
            set_propagated_clock [get_pins -of_objects $net -filter "direction == input"]
        }
    }
    ideal {
        # no tree built at either level
    }
    default {
        puts "FAIL $label: FLAT_CLOCKS is all, partitions or ideal, not $::env(FLAT_CLOCKS)"
        exit 1
    }
}

# -----------------------------------------------------------------------------
# Whole design
# -----------------------------------------------------------------------------
set setup [sta::worst_slack_cmd max]
set hold  [sta::worst_slack_cmd min]
set report $::env(FLAT_REPORT)
report_checks -path_delay max -group_path_count 5 -fields {slew cap} -digits 3 > $report
report_checks -path_delay min -group_path_count 5 -fields {slew cap} -digits 3 >> $report
report_tns >> $report

# -----------------------------------------------------------------------------
# Partition boundaries
# -----------------------------------------------------------------------------
# Skew is the capture clock's latency less the launch clock's, over the
# register paths that cross each partition's pins. The launching register's
# clock pin is the start of the path, where the arrival is the edge at time
# zero plus its latency.
proc boundary {pins delay} {
    set worst_slack ""
    set worst_skew 0.0
    foreach path_end [find_timing_paths -through $pins -path_delay $delay \
                          -group_path_count $::env(FLAT_PATHS) -endpoint_path_count 1] {
        if {[$path_end is_unconstrained] || ![$path_end is_check]} continue
        set start [[$path_end path] start_path]
        if {[[$start pin] is_top_level_port]} continue
        set slack [$path_end slack]
        set skew  [expr {[$path_end target_clk_delay] - [$start arrival]}]
        if {$worst_slack eq "" || $slack < $worst_slack} {
            set worst_slack $slack
        }
        if {abs($skew) > abs($worst_skew)} {
            set worst_skew $skew
        }
    }
    list $worst_slack $worst_skew
}

proc show {value} {
    if {$value eq ""} {
        return "none"
    }
    format "%.3f" [sta::time_sta_ui $value]
}

foreach partition $partitions {
    set name    [get_full_name $partition]
    set inputs  [get_pins -filter "direction == input" $name/*]
    set outputs [get_pins -filter "direction == output" $name/*]
    set line    "$label boundary $name:"
    foreach {way pins} [list into $inputs out_of $outputs] {
        lassign [boundary $pins max] setup_slack setup_skew
        lassign [boundary $pins min] hold_slack hold_skew
        append line " $way setup [show $setup_slack] ns (skew [show $setup_skew]),\
                      hold [show $hold_slack] ns (skew [show $hold_skew]);"
    }
    puts $line
}

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------
set setup_ns [sta::time_sta_ui $setup]
set hold_ns  [sta::time_sta_ui $hold]
set figures  [format "worst setup %.3f ns, worst hold %.3f ns, clocks %s, parasitics of %s; paths in %s" \
                  $setup_ns $hold_ns $::env(FLAT_CLOCKS) [expr {[llength $parasitics] ? [join $parasitics " and "] : "neither level"}] $report]
if {$setup_ns >= 0 && $hold_ns >= 0} {
    puts "PASS $label: $figures"
} else {
    puts "FAIL $label: $figures"
    exit 1
}
