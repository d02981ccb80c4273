# =============================================================================
# load_views.tcl : netlist, Liberty and parasitics at every corner
# =============================================================================

# sta passes no arguments to a script, so the inputs come from HANDOFF_*
# variables of the environment, which handoff.mk sets.

set design  $::env(HANDOFF_DESIGN)
set corners $::env(HANDOFF_CORNERS)

set inputs [list $::env(HANDOFF_NETLIST)]
foreach corner $corners {
    lappend inputs {*}$::env(HANDOFF_LIBS_$corner) $::env(HANDOFF_SPEF_$corner)
}
foreach file $inputs {
    if {![file isfile $file] || [file size $file] == 0} {
        puts "FAIL $design: $file is missing or empty"
        exit 1
    }
}

# -----------------------------------------------------------------------------
# Liberty by corner
# -----------------------------------------------------------------------------
define_corners {*}$corners
foreach corner $corners {
    foreach lib $::env(HANDOFF_LIBS_$corner) {
        read_liberty -corner $corner $lib
    }
}

# -----------------------------------------------------------------------------
# Netlist and parasitics
# -----------------------------------------------------------------------------
read_verilog $::env(HANDOFF_NETLIST)
link_design $design

foreach corner $corners {
    read_spef -corner $corner $::env(HANDOFF_SPEF_$corner)
}

# The worst paths of every group and those from and to the ports, at every
# corner, to compare the constraints as written with those as sourced
proc report_corners {file} {
    set out [open $file w]
    close $out
    foreach corner $::corners {
        foreach {label points} [list all {} inputs [list -from [all_inputs]] outputs [list -to [all_outputs]]] {
            set out [open $file a]
            puts $out "corner $corner, $label"
            close $out
            report_checks -path_delay min_max -scenes $corner {*}$points -format end -digits 4 \
                -group_path_count 20 >> $file
        }
    }
}
