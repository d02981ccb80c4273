# =============================================================================
# ir.tcl : static drop of the top's grid from the five taps
# =============================================================================

# Run in the flow's environment on a placed database. The partitions' power
# is not measured yet, so each is given WOLA_CARRIER_POWER watts, and the
# top's own cells take their power from a toggle rate at the inputs.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

set report_dir    $::env(REPORTS_DIR)
set carrier_power $::env(WOLA_CARRIER_POWER)
set supply        1.2
set block         [ord::get_db_block]

# -----------------------------------------------------------------------------
# Loads
# -----------------------------------------------------------------------------
# Activity spreads from the inputs through the logic. The test pins hold
# still in the functional workload.
set_power_activity -input -activity $::env(WOLA_TOGGLE_RATE)
set_power_activity -input_ports [get_ports {scan_mode scan_en mbist_en scan_in[*]}] -activity 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "wola_carrier"} {
        set_pdnsim_inst_power -inst [$inst getName] -power $carrier_power -corner slow
    }
}
report_power -corner slow

# -----------------------------------------------------------------------------
# Sources
# -----------------------------------------------------------------------------
# The only sources are the taps: one square source on each pin, as large as
# the pin's shorter side.
foreach {net volts} [list VDD $supply VSS 0.0] {
    set sources [open $report_dir/ir_$net.vsrc w]
    set count 0
    foreach pin [[$block findBTerm $net] getBPins] {
        foreach box [$pin getBoxes] {
            set x    [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
            set y    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
            set size [ord::dbu_to_microns [expr {min([$box getDX], [$box getDY])}]]
            puts $sources "$x, $y, $size, $volts"
            incr count
        }
    }
    close $sources
    if {$count != 5} {
        utl::error FLW 5 "$net has $count taps, not five"
    }
}

# -----------------------------------------------------------------------------
# Analysis
# -----------------------------------------------------------------------------
set_pdnsim_net_voltage -net VDD -voltage $supply -corner slow
set_pdnsim_net_voltage -net VSS -voltage 0.0 -corner slow
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $report_dir/ir_$net.connectivity.rpt
    analyze_power_grid -net $net -corner slow -vsrc $report_dir/ir_$net.vsrc \
        -voltage_file $report_dir/ir_$net.voltage.csv \
        -enable_em -em_outfile $report_dir/ir_$net.current.csv \
        -error_file $report_dir/ir_$net.errors.rpt
}
