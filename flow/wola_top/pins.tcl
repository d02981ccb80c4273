# =============================================================================
# pins.tcl : port placement by edge
# =============================================================================

set die        [ord::get_die_area]
set die_width  [lindex $die 2]
set die_height [lindex $die 3]
set south_band $::env(WOLA_SOUTH_BAND)
set north_edge [expr {$die_height - $::env(WOLA_NORTH_BAND)}]

# Places the ports in order along one edge, from a start point at a fixed
# pitch: west and east edges run downwards, the north edge eastwards.
proc place_row {names edge start pitch} {
    lassign [ord::get_die_area] left bottom die_width die_height
    set position $start
    foreach name $names {
        switch $edge {
            west  { place_pin -pin_name $name -layer Metal3 -location [list 0 $position] -force_to_die_boundary }
            east  { place_pin -pin_name $name -layer Metal3 -location [list $die_width $position] -force_to_die_boundary }
            north { place_pin -pin_name $name -layer Metal2 -location [list $position $die_height] -force_to_die_boundary }
        }
        set position [expr {$edge eq "north" ? $position + $pitch : $position - $pitch}]
    }
}

proc ports_of {patterns} {
    set names {}
    foreach pattern $patterns {
        set group {}
        foreach port [get_ports $pattern] {
            lappend group [get_name $port]
        }
        lappend names {*}[lsort -dictionary $group]
    }
    return $names
}

# -----------------------------------------------------------------------------
# West edge: IFFT sample ports
# -----------------------------------------------------------------------------
# Carriers 0 and 1 enter at the west end of the north band and carriers 2 and 3
# at the west end of the south band, beside their partitions' input pins.
set north_ifft [ports_of {ifft_ready ifft0_* ifft1_*}]
set south_ifft [ports_of {ifft2_* ifft3_*}]
place_row $north_ifft west [expr {$die_height - 20}] 2.1
place_row $south_ifft west [expr {$south_band - 20}] 2.1

# -----------------------------------------------------------------------------
# East edge: DAC output
# -----------------------------------------------------------------------------
set dac [ports_of {dac_valid dac_data*}]
place_row $dac east [expr {($die_height + 2.1 * [llength $dac]) / 2}] 2.1

# -----------------------------------------------------------------------------
# North edge: clocks, resets, frame strobe, register port and test
# -----------------------------------------------------------------------------
# clk stands at the middle of the edge, with the other clock and the resets
# beside it. The register port lies to the west and the test ports to the east.
set middle [expr {$die_width / 2}]
place_row [ports_of {reg_clk reg_rst_n}] north [expr {$middle - 7.2}] 3.6
place_row [ports_of {clk}] north $middle 3.6
place_row [ports_of {rst_n frame_strobe}] north [expr {$middle + 7.2}] 3.6

set register [ports_of {reg_req reg_write reg_addr* reg_wdata* reg_ack reg_rdata*}]
place_row $register north [expr {$middle - 40 - 2.4 * [llength $register]}] 2.4

set test [ports_of {scan_mode scan_en mbist_en mbist_done mbist_fail scan_in* scan_out*}]
place_row $test north [expr {$middle + 40}] 2.4
