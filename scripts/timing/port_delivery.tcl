# =============================================================================
# port_delivery.tcl : partition pin times, alone and in the top
# =============================================================================

# One mode at one corner. DELIVERY_LEVEL "partition" times the partition's
# sign-off netlist with its own constraints, and lists for every port the
# cells on its net inside, the budgets as set and the times there.
# DELIVERY_LEVEL "flat" times the top's netlist with every partition linked as
# a netlist, as the flat timing check does, and reads the same cells inside
# each partition.
set level  $::env(DELIVERY_LEVEL)
set mode   $::env(DELIVERY_MODE)
set corner $::env(DELIVERY_CORNER)
set label  "port delivery $level $mode $corner"
set out    $::env(DELIVERY_OUT)

proc fail {text} {
    puts "FAIL $::label: $text"
    exit 1
}

set inputs [list $::env(DELIVERY_SDC) $::env(DELIVERY_PARTITION_NETLIST) $::env(DELIVERY_PARTITION_SPEF) {*}$::env(DELIVERY_LIBS)]
if {$level eq "flat"} {
    lappend inputs $::env(DELIVERY_TOP_NETLIST) $::env(DELIVERY_TOP_SPEF) $::env(DELIVERY_PINS)
}
foreach file $inputs {
    if {![file isfile $file] || [file size $file] == 0} {
        fail "$file is missing or empty"
    }
}

# -----------------------------------------------------------------------------
# Netlists and parasitics
# -----------------------------------------------------------------------------
foreach lib $::env(DELIVERY_LIBS) {
    read_liberty $lib
}
read_verilog $::env(DELIVERY_PARTITION_NETLIST)
switch $level {
    partition {
        link_design $::env(DELIVERY_PARTITION)
        read_spef $::env(DELIVERY_PARTITION_SPEF)
        set instances [list ""]
    }
    flat {
        read_verilog $::env(DELIVERY_TOP_NETLIST)
        link_design wola_top
        read_spef $::env(DELIVERY_TOP_SPEF)
        set instances {}
        foreach partition [get_cells -filter "ref_name == $::env(DELIVERY_PARTITION)" *] {
            if {[get_property $partition is_hierarchical] != 1} {
                fail "[get_full_name $partition] is a library cell, not the partition's netlist"
            }
            read_spef -path [get_full_name $partition] $::env(DELIVERY_PARTITION_SPEF)
            lappend instances "[get_full_name $partition]/"
        }
        if {![llength $instances]} {
            fail "the top holds no $::env(DELIVERY_PARTITION)"
        }
    }
    default {
        fail "DELIVERY_LEVEL is partition or flat"
    }
}

# Budgets count from the mean clock arrival once the tree is built, so the
# flag is set before the constraints are read, as sign-off reads them.
set ::clock_tree_built 1
read_sdc $::env(DELIVERY_SDC)
set_propagated_clock [all_clocks]
sta::find_requireds

# -----------------------------------------------------------------------------
# Times at a leaf pin
# -----------------------------------------------------------------------------
# Data paths only: for an input's loads the latest and earliest arrival, for
# an output's driver the earliest required time of the latest paths and the
# latest of the earliest. Clock paths give the early and late arrival of the
# clock's rise, which every register takes.
proc pin_times {pin role} {
    set times {}
    set vertex [lindex [$pin vertices] 0]
    foreach side {max min} {
        foreach edge {rise fall} {
            set paths [$vertex path_iterator $edge $side]
            while {[$paths has_next]} {
                set path [$paths next]
                set is_clock [string match {*(clock *} [$path tag]]
                if {($role eq "clock") != $is_clock} continue
                if {$is_clock && ($edge ne "rise" || ![regexp {^\S+ \S+ \S+ \S+ \^ \(clock } [$path tag]])} continue
                if {$role eq "output"} {
                    set time [$path required]
                    set worse [expr {$side eq "max" ? "min" : "max"}]
                } else {
                    set time [$path arrival]
                    set worse $side
                }
                if {abs($time) > 1.0} continue
                if {[dict exists $times $side]} {
                    set time [tcl::mathfunc::$worse $time [dict get $times $side]]
                }
                dict set times $side $time
            }
            $paths finish
        }
    }
    return $times
}

proc show_times {times} {
    lmap side {max min} {
        expr {[dict exists $times $side] ? [format %.6f [sta::time_sta_ui [dict get $times $side]]] : "none"}
    }
}

proc held {pin} {
    set value [sta::pin_sim_logic_value $pin]
    expr {$value in {0 1} ? "held$value" : "free"}
}

set file [open $out w]
puts $file "# $label"

# -----------------------------------------------------------------------------
# Partition: ports, the cells on their nets and the budgets as set
# -----------------------------------------------------------------------------
if {$level eq "partition"} {
    set clock_ports [lmap clock [all_clocks] { get_full_name [lindex [$clock sources] 0] }]
    foreach port [concat [all_inputs] [all_outputs]] {
        set name [get_full_name $port]
        set direction [get_property $port direction]
        set vertex [lindex [[sta::get_port_pin_error port $port] vertices] 0]
        set leaves {}
        if {$direction eq "input"} {
            set edges [$vertex out_edge_iterator]
        } else {
            set edges [$vertex in_edge_iterator]
        }
        while {[$edges has_next]} {
            set edge [$edges next]
            set other [expr {$direction eq "input" ? [$edge to_pin] : [$edge from_pin]}]
            lappend leaves [get_full_name $other]
        }
        $edges finish
        if {![llength $leaves]} {
            puts $file "port\t$name\t$direction\tnone"
            continue
        }
        set role [expr {$name in $clock_ports ? "clock" : $direction}]
        foreach leaf [lsort -unique $leaves] {
            set pin [get_pins $leaf]
            puts $file "port\t$name\t$role\t$leaf\t[held $pin]\t[join [show_times [pin_times $pin $role]] \t]"
        }
    }

    # Budgets as the constraints set them, with their reference pins
    set written [file rootname $out].sdc
    write_sdc -no_timestamp $written
    set source [open $written]
    foreach line [split [read $source] \n] {
        if {![regexp {^set_(input|output)_delay (\S+) } $line -> direction value]} continue
        set sides [lsearch -all -inline -regexp [split $line] {^-(min|max)$}]
        if {![llength $sides]} {
            set sides {-max -min}
        }
        set reference ""
        regexp -- {-reference_pin \[get_pins \{([^\}]*)\}\]} $line -> reference
        if {![regexp -- {\[get_ports \{([^\}]*)\}\]\s*$} $line -> ports]} {
            close $source
            fail "unparsed budget line '$line'"
        }
        set reference_times {}
        if {$reference ne ""} {
            set reference_times [show_times [pin_times [get_pins $reference] clock]]
        }
        foreach port $ports {
            foreach side $sides {
                set row [list budget $port $direction [string range $side 1 end] $value \
                             [expr {$reference eq "" ? "clock_pin" : $reference}] {*}$reference_times]
                puts $file [join $row \t]
            }
        }
    }
    close $source
}

# -----------------------------------------------------------------------------
# Flat: the same cells inside every partition
# -----------------------------------------------------------------------------
if {$level eq "flat"} {
    set source [open $::env(DELIVERY_PINS)]
    set leaves {}
    foreach line [split [read $source] \n] {
        set fields [split $line \t]
        if {[lindex $fields 0] ne "port" || [llength $fields] < 4 || [lindex $fields 3] eq "none"} continue
        lappend leaves [list [lindex $fields 1] [lindex $fields 2] [lindex $fields 3]]
    }
    close $source
    if {![llength $leaves]} {
        fail "$::env(DELIVERY_PINS) lists no port"
    }
    foreach instance $instances {
        foreach entry $leaves {
            lassign $entry port role leaf
            set pin [get_pins -quiet $instance$leaf]
            if {$pin eq ""} {
                fail "no pin $instance$leaf"
            }
            puts $file "pin\t$instance$port\t$role\t$instance$leaf\t[held $pin]\t[join [show_times [pin_times $pin $role]] \t]"
        }
    }
}

close $file
puts "TIMED $label"
