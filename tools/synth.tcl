# =============================================================================
# synth.tcl : synthesis of one level
# =============================================================================

# The make include passes every setting through the environment.
proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    if {$default eq ""} {
        error "synth.tcl: $name is not set"
    }
    return $default
}

set top     [setting SYNTH_TOP]
set out     [setting SYNTH_OUT]
set sources [setting SYNTH_SOURCES]
set sdc     [setting SYNTH_SDC]
set threads [setting SYNTH_THREADS 1]

file mkdir $out
set_thread_count $threads

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------
# The cells come first because the first Liberty file sets the time unit.
read_liberty [setting SYNTH_CELL_LIBERTY]
foreach library [setting SYNTH_MACRO_LIBERTY none] {
    if {$library ne "none"} {
        read_liberty $library
    }
}
set_dont_use [setting SYNTH_DONT_USE none]
read_lef [setting SYNTH_TECH_LEF]

# -----------------------------------------------------------------------------
# Design rules
# -----------------------------------------------------------------------------
# Registers keep their names and polarity, and constant or equal registers
# stay, so that equivalence and the sign-off RTL check pair them one to one.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# -----------------------------------------------------------------------------
# Sources
# -----------------------------------------------------------------------------
set read_options [list -top $top -unit_per_file -ignore_assertions]
foreach module [setting SYNTH_BLACKBOXES none] {
    if {$module ne "none"} {
        lappend read_options -blackbox $module
    }
}
read_rtl {*}$read_options {*}$sources
foreach reset [setting SYNTH_RESETS none] {
    if {$reset ne "none"} {
        lappend resets $reset
    }
}
if {[info exists resets]} {
    set_reset_inputs $resets
}

read_sdc -read_dir [setting SYNTH_SDC_DIR] $sdc

# -----------------------------------------------------------------------------
# Synthesis and reports
# -----------------------------------------------------------------------------
synthesize -stages $out/stages -removed $out/removed_registers.txt

report_results        > $out/results.txt
report_cell_usage     > $out/cell_usage.txt
report_checks         > $out/worst_path.txt
report_self_check     > $out/self_check.txt

write_netlist $out/synth.v
