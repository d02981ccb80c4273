# =============================================================================
# liberty_reference.tcl : port slacks of the netlist, one mode and corner
# =============================================================================

source [file join [file dirname [info script]] liberty_timing.tcl]

set design $::env(LIBERTY_DESIGN)
set libs   $::env(LIBERTY_LIBS)
required_files $design [list {*}$libs $::env(LIBERTY_NETLIST) $::env(LIBERTY_SPEF) $::env(LIBERTY_SDC)]

# -----------------------------------------------------------------------------
# Netlist and parasitics at one corner
# -----------------------------------------------------------------------------
foreach lib $libs {
    read_liberty $lib
}
read_verilog $::env(LIBERTY_NETLIST)
link_design $design
read_spef $::env(LIBERTY_SPEF)

read_mode_constraints $::env(LIBERTY_SDC) latency_free

# -----------------------------------------------------------------------------
# Slacks, and the mean clock arrival that the views' arcs hold
# -----------------------------------------------------------------------------
foreach clock [all_clocks] {
    puts [format "ARRIVAL %s %.4f ns" [get_name $clock] [mean_clock_arrival [get_name $clock]]]
}

set table $::env(LIBERTY_TABLE)
set ports [port_slacks $table]
puts "TIMED $design [file tail $::env(LIBERTY_SDC)]: $ports ports into [file tail $table]"
