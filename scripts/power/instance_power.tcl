# =============================================================================
# instance_power.tcl : power of every instance of one level
# =============================================================================

# Writes one level's instance power in the columns of sign-off's own table.
# OpenROAD passes no arguments to a script, so the inputs come from POWER_*
# variables of the environment, which checks.mk sets.

foreach lib $::env(POWER_LIBS) {
    read_liberty $lib
}
foreach lef $::env(POWER_LEFS) {
    read_lef $lef
}
read_def $::env(POWER_DEF)
read_sdc $::env(POWER_SDC)
if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
    read_spef $::env(POWER_SPEF)
}

# -----------------------------------------------------------------------------
# Activity
# -----------------------------------------------------------------------------
set activity [expr {[info exists ::env(POWER_ACTIVITY)] ? $::env(POWER_ACTIVITY) : ""}]
set scope    [expr {[info exists ::env(POWER_SCOPE)] ? $::env(POWER_SCOPE) : ""}]
switch -glob -- $activity {
    "" {
        # No simulation yet: every pin toggles at the typical rate. It is not
        # carried through the logic, because the timer's propagation through
        # the multipliers gives data pins many toggles per clock. An estimate
        # only.
        set_power_activity -global -activity $::env(POWER_TYPICAL)
        set_power_activity -input -activity $::env(POWER_TYPICAL)
        puts "instance_power: typical activity, inputs at $::env(POWER_TYPICAL)"
    }
    *.vcd {
        read_vcd -scope $scope $activity
    }
    *.saif {
        read_saif -scope $scope $activity
    }
    default {
        error "instance_power: $activity is neither VCD nor SAIF"
    }
}

# -----------------------------------------------------------------------------
# Table
# -----------------------------------------------------------------------------
set scene [sta::cmd_scene]
set out   [open $::env(POWER_OUT) w]
puts $out "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set total 0.0
set count 0
foreach inst [get_cells *] {
    set name  [string map {\\ {}} [get_full_name $inst]]
    set watts [sta::instance_power $inst $scene]
    puts $out [join [list $name [get_property $inst ref_name] {*}$watts] \t]
    set total [expr {$total + [lindex $watts 3]}]
    incr count
}
close $out
puts [format "instance_power: %d instances, %.3f mW, written to %s" $count [expr {$total * 1e3}] $::env(POWER_OUT)]
