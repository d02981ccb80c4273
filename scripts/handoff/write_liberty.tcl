# =============================================================================
# write_liberty.tcl : Liberty view of one mode at one corner
# =============================================================================

source [file join [file dirname [info script]] liberty_timing.tcl]

# One corner and one mode to a session. With several corners loaded, every
# view takes the slow corner's clock-to-output, which hides hold misses.
set design $::env(LIBERTY_DESIGN)
set lefs   $::env(LIBERTY_LEFS)
set libs   $::env(LIBERTY_LIBS)
required_files $design [list {*}$lefs {*}$libs $::env(LIBERTY_DEF) $::env(LIBERTY_SPEF) $::env(LIBERTY_SDC)]

# -----------------------------------------------------------------------------
# Layout and parasitics of the sign-off run
# -----------------------------------------------------------------------------
foreach lef $lefs {
    read_lef $lef
}
foreach lib $libs {
    read_liberty $lib
}
read_def $::env(LIBERTY_DEF)
read_spef $::env(LIBERTY_SPEF)

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------
# The port budgets count from the clock pin here, since they do not enter
# the view.
read_mode_constraints $::env(LIBERTY_SDC) to_through

# -----------------------------------------------------------------------------
# View
# -----------------------------------------------------------------------------
set view $::env(LIBERTY_OUT)
file delete $view
write_timing_model -library_name $::env(LIBERTY_LIBRARY) $view
if {![file isfile $view] || [file size $view] == 0} {
    puts "FAIL $design: no view written to $view"
    exit 1
}
puts "WROTE $view"
