# =============================================================================
# clip_paths.tcl : worst paths into and out of CLIP, one corner
# =============================================================================

set corner $::env(CLIP_CORNER)
set check  $::env(CLIP_CHECK)

foreach library $::env(CLIP_LIBS) {
    read_liberty $library
}
read_verilog $::env(CLIP_NETLIST)
link_design wola_top
read_spef $::env(CLIP_SPEF)
set ::clock_tree_built 1
read_sdc $::env(CLIP_SDC)

# Read path to the bridge, clear path from it, and the detect from the
# combiner
set clip [get_cells {u_clip_status.*}]
set groups [list \
    "read path"  [list -from $clip -to [get_pins {u_register_bridge.core_rdata*/D}]] \
    "clear path" [list -from [get_cells {u_register_bridge.command_* u_register_bridge.state*}] -to $clip] \
    "detect"     [list -from [get_cells {u_combiner.scaled_* combiner_enable*}] -to $clip]]

foreach {label arguments} $groups {
    set paths [find_timing_paths {*}$arguments -path_delay $check -group_path_count 1]
    if {[llength $paths] == 0} {
        puts "FAIL $label $corner $check: no path found"
        exit 1
    }
    set path [lindex $paths 0]
    puts [format "PATH %-10s %-5s %-4s slack %s ns from %s to %s" $label $corner $check \
        [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    report_checks {*}$arguments -path_delay $check -fields {cap slew fanout} -digits 3
}
