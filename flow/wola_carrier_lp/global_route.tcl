# =============================================================================
# global_route.tcl : power recovery on the global routes, then antennas
# =============================================================================

# The flow's own recovery step reports power with both corners loaded, which
# the timer refuses, so recovery runs here. Paths with slack give up their
# upsized cells and buffers down to a margin that covers the difference
# between the global routes and the extracted layout.
set here [file dirname [info script]]

global_route -start_incremental
estimate_parasitics -global_routing
repair_timing -recover_power 100 -setup_margin 0.3 -verbose
detailed_placement
check_placement -verbose
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# Output pins behind hold cells
# Hold repair may leave a delay cell or a one-unit hold buffer driving an
# output pin, whose view then allows the top half of release 1.0's load (one
# scan output's top wire took 324 fF against 300). Such a pin gets a buf_2
# after that cell, which keeps its delay and restores the drive.
set block [ord::get_db_block]
set strengthened 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} continue
    set net [$bterm getNet]
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        if {[string match hold* [$driver getName]] || [string match sg13g2_dlygate* [[$driver getMaster] getName]]} {
            insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_2 \
                -buffer_name pin_drive_$strengthened -net_name pin_drive_net_$strengthened
            incr strengthened
        }
    }
}
utl::info FLW 964 "Output pins given a buf_2 after a hold or delay cell: $strengthened"
if {$strengthened} {
    global_route -start_incremental
    detailed_placement
    check_placement -verbose
    global_route -end_incremental
}

source [file join $here .. wola_carrier antennas.tcl]
