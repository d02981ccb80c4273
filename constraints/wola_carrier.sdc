# =============================================================================
# wola_carrier.sdc : constraints of the carrier partition, all modes
# =============================================================================

source /opt/signoff/sdc.tcl

# The mode files set ::sdc_mode and source this file. Read alone, it is the
# flow's own set, with scan_en left free so that shift paths get hold repair.
if {![info exists ::sdc_mode]} {
    set ::sdc_mode flow
}

if {$::sdc_mode eq "shift"} {
    set clock_period     40.0
    set scan_port_budget 16.0
} else {
    set clock_period     8.138
    set scan_port_budget 4.0
}

# Both layouts were built on 4.0 ns at every port. The top's routes to its
# far partitions take longer at some of them (make check-port-budgets, on the
# top of release 1.2), so sign-off's modes time those ports as the top
# delivers them. The flow keeps its budgets, so that neither layout changes.
if {$::sdc_mode in {flow view}} {
    set sample_input_budget   4.0
    set control_input_budget  4.0
    set control_output_budget 4.0
    set bist_output_budget    4.0
} else {
    set sample_input_budget   5.6
    set control_input_budget  4.8
    set control_output_budget 5.7
    set bist_output_budget    4.2
}

# -----------------------------------------------------------------------------
# Clock
# -----------------------------------------------------------------------------

create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# -----------------------------------------------------------------------------
# Mode pins
# -----------------------------------------------------------------------------

switch $::sdc_mode {
    func -
    mbist {
        # scan mode off, so the reset comes from the synchronizer
        set_case_analysis 0 [get_ports scan_mode]
        # shift off, so every register takes its functional data
        set_case_analysis 0 [get_ports scan_en]
    }
    shift {
        # scan mode on, so the reset comes straight from the pin
        set_case_analysis 1 [get_ports scan_mode]
        # shift on, so every register takes the chain's data
        set_case_analysis 1 [get_ports scan_en]
    }
    flow {
        # scan_mode only bypasses the reset synchronizer, a static test setting
        set_case_analysis 0 [get_ports scan_mode]
    }
    view {
        # One timing view serves every mode of the top, so scan_en stays free.
        # With scan_mode free as well, the view writer made rst_n's arcs 19 ps
        # longer than the netlist's own timing in any mode, past the read-back
        # limit. Held at 1, it gives rst_n the bypass arc of shift mode, which
        # is longer than the synchronizer's arc of the other modes.
        set_case_analysis 1 [get_ports scan_mode]
    }
    default {
        error "wola_carrier.sdc: unknown mode $::sdc_mode"
    }
}

# -----------------------------------------------------------------------------
# Drivers and loads
# -----------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

set outside [at_mean_arrival clk]

# -----------------------------------------------------------------------------
# Sample ports
# -----------------------------------------------------------------------------

set sample_inputs [get_ports {in_valid in_first in_data[*]}]
set_input_delay  {*}$outside -max $sample_input_budget $sample_inputs
set_input_delay  {*}$outside -min 0.0 $sample_inputs

set sample_outputs [get_ports {in_credit out_data[*] out_active}]
set_output_delay {*}$outside -max 4.0 $sample_outputs
set_output_delay {*}$outside -min 0.0 $sample_outputs

# -----------------------------------------------------------------------------
# Symbol control and configuration bus
# -----------------------------------------------------------------------------

set control_inputs [get_ports {sym_* cfg_valid cfg_write cfg_addr[*] cfg_wdata[*]}]
set_input_delay  {*}$outside -max $control_input_budget $control_inputs
set_input_delay  {*}$outside -min 0.0 $control_inputs

set control_outputs [get_ports {cfg_ack cfg_rdata[*]}]
set_output_delay {*}$outside -max $control_output_budget $control_outputs
set_output_delay {*}$outside -min 0.0 $control_outputs

# -----------------------------------------------------------------------------
# Memory BIST collar
# -----------------------------------------------------------------------------

set bist_inputs [get_ports {bist_enable bist_valid bist_write bist_pass bist_data bist_addr[*]}]
set_input_delay  {*}$outside -max 4.0 $bist_inputs
set_input_delay  {*}$outside -min 0.0 $bist_inputs

set_output_delay {*}$outside -max $bist_output_budget [get_ports {bist_fail[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {bist_fail[*]}]

# -----------------------------------------------------------------------------
# Scan access
# -----------------------------------------------------------------------------

set scan_inputs [get_ports {scan_in[*] scan_en scan_mode}]
set_input_delay  {*}$outside -max $scan_port_budget $scan_inputs
set_input_delay  {*}$outside -min 0.0 $scan_inputs

set_output_delay {*}$outside -max $scan_port_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]

# -----------------------------------------------------------------------------
# Root clock gate enable
# -----------------------------------------------------------------------------

# The retiming register of clk_en sits on the ungated root branch, about one
# insertion delay ahead of the port registers, so its budget counts from the
# root arrival and carries no reference pin.
set_input_delay -clock clk -max 6.0 [get_ports clk_en]
set_input_delay -clock clk -min 0.0 [get_ports clk_en]

# -----------------------------------------------------------------------------
# Reset
# -----------------------------------------------------------------------------

set_input_delay -clock clk -max 4.0 [get_ports rst_n]
set_input_delay -clock clk -min 0.0 [get_ports rst_n]

# rst_n is asserted asynchronously and released through the partition's own
# synchronizer, so only its arrival at the synchronizer and the reset pins is
# bounded, and it keeps no hold check.
set_max_delay 8.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
