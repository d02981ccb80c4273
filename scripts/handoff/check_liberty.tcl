# =============================================================================
# check_liberty.tcl : one Liberty view read back against its netlist
# =============================================================================

source [file join [file dirname [info script]] liberty_timing.tcl]

set design $::env(LIBERTY_DESIGN)
set view   $::env(LIBERTY_VIEW)

# A view may claim less slack than the netlist by up to the pessimistic limit,
# and more by up to the optimistic one.
set optimistic  [expr {$::env(LIBERTY_OPTIMISTIC_PS) / 1000.0}]
set pessimistic [expr {$::env(LIBERTY_PESSIMISTIC_PS) / 1000.0}]
required_files $design [list $view $::env(LIBERTY_SDC) $::env(LIBERTY_TABLE)]

# -----------------------------------------------------------------------------
# The view as the one cell of a wrapper with the same ports
# -----------------------------------------------------------------------------
read_liberty $view
set cell [lindex [get_lib_cells -quiet */$design] 0]
if {$cell eq ""} {
    puts "FAIL $design: [file tail $view] holds no cell $design"
    exit 1
}

set declarations {}
set connections {}
set ports [$cell liberty_port_iterator]
while {[$ports has_next]} {
    set port [$ports next]
    if {[$port is_pwr_gnd] || [$port is_bus_bit]} continue
    set name [$port name]
    set range ""
    if {[$port is_bus]} {
        regexp {\[\d+:\d+\]$} [$port bus_name] range
    }
    lappend declarations "[get_property $port direction] $range $name"
    lappend connections ".$name\($name\)"
}
$ports finish

set wrapper $::env(LIBERTY_WRAPPER)
set out [open $wrapper w]
puts $out "module ${design}_view (\n  [join $declarations ",\n  "]\n);\n"
puts $out "  $design u_view (\n    [join $connections ",\n    "]\n  );\nendmodule"
close $out

read_verilog $wrapper
link_design ${design}_view
read_mode_constraints $::env(LIBERTY_SDC) latency_free

set found $::env(LIBERTY_FOUND)
port_slacks $found

# -----------------------------------------------------------------------------
# Slacks against the netlist's
# -----------------------------------------------------------------------------
proc read_table {file} {
    set rows {}
    set source [open $file]
    foreach line [split [read $source] \n] {
        if {$line eq "" || [string index $line 0] eq "#"} continue
        dict set rows [lindex [split $line \t] 0] [lrange [split $line \t] 1 end]
    }
    close $source
    return $rows
}
# Tcl reads INF as a number, where the timer means no path.
proc timed {slack} {
    expr {[string is double -strict $slack] && ![string match -nocase *inf* $slack]}
}

set expected [read_table $::env(LIBERTY_TABLE)]
set measured [read_table $found]

set faults {}
foreach port [lsort -dictionary [dict keys $expected]] {
    if {![dict exists $measured $port]} {
        lappend faults "$port is a port of the netlist and not of the view"
    }
}
foreach port [lsort -dictionary [dict keys $measured]] {
    if {![dict exists $expected $port]} {
        lappend faults "$port is a port of the view and not of the netlist"
    }
}

set compared 0
set lowest  {0.0 none}
set highest {0.0 none}
dict for {port netlist_slacks} $expected {
    if {![dict exists $measured $port]} continue
    foreach column $::slack_columns netlist [dict get $expected $port] found [dict get $measured $port] {
        set timed_netlist [timed $netlist]
        set timed_view    [timed $found]
        if {!$timed_netlist && !$timed_view} {
            if {$netlist ne $found} {
                lappend faults "$port $column: $netlist on the netlist, $found on the view"
            }
            continue
        }
        if {$timed_netlist != $timed_view} {
            lappend faults "$port $column: $netlist ns on the netlist, $found on the view"
            continue
        }
        incr compared
        set difference [expr {$found - $netlist}]
        if {$difference < [lindex $lowest 0]} {
            set lowest [list $difference "$port $column"]
        }
        if {$difference > [lindex $highest 0]} {
            set highest [list $difference "$port $column"]
        }
        if {$difference > $optimistic || -$difference > $pessimistic} {
            lappend faults [format "%s %s: %.4f ns on the netlist, %.4f ns on the view (%+.2f ps)" \
                $port $column $netlist $found [expr {$difference * 1000}]]
        }
    }
}
if {$compared == 0} {
    lappend faults "no port has a timed path on both the netlist and the view"
}

set summary [format "%d ports, %d slacks compared, view against netlist %+.2f ps (%s) to %+.2f ps (%s), limits -%g and +%g ps" \
    [dict size $expected] $compared [expr {[lindex $lowest 0] * 1000}] [lindex $lowest 1] \
    [expr {[lindex $highest 0] * 1000}] [lindex $highest 1] $::env(LIBERTY_PESSIMISTIC_PS) $::env(LIBERTY_OPTIMISTIC_PS)]
if {[llength $faults]} {
    foreach fault [lrange $faults 0 9] {
        puts "differs: $fault"
    }
    puts "FAIL [file tail $view]: [llength $faults] slacks or ports differ from the netlist's, $summary"
    exit 1
}
puts "READ [file tail $view]: $summary"
