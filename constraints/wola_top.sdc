# =============================================================================
# wola_top.sdc : constraints of the top level, all modes
# =============================================================================

# The mode files set ::sdc_mode and source this file. Read alone, it is the
# flow's own set: functional clocks with scan_en left free, so that shift paths
# get hold repair.
if {![info exists ::sdc_mode]} {
    set ::sdc_mode flow
}
set shifting [expr {$::sdc_mode in {shift flow}}]

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------
if {$::sdc_mode eq "shift"} {
    set core_period     40.0
    set register_period 40.0
} else {
    set core_period     8.138
    set register_period 50.0
}

create_clock -name clk     -period $core_period     [get_ports clk]
create_clock -name reg_clk -period $register_period [get_ports reg_clk]

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# -----------------------------------------------------------------------------
# Mode pins
# -----------------------------------------------------------------------------
switch $::sdc_mode {
    func {
        # functional mode: scan and memory BIST off
        set_case_analysis 0 [get_ports scan_mode]
        set_case_analysis 0 [get_ports scan_en]
        set_case_analysis 0 [get_ports mbist_en]
        # The tester holds the scan inputs outside shift. The partitions'
        # timing views cannot show that scan_en blocks them inside.
        set_case_analysis 0 [get_ports {scan_in[*]}]
    }
    shift {
        # scan shift: chains connected, functional logic idle
        set_case_analysis 1 [get_ports scan_mode]
        set_case_analysis 1 [get_ports scan_en]
        set_case_analysis 0 [get_ports mbist_en]
    }
    mbist {
        # memory BIST at core speed, scan off
        set_case_analysis 0 [get_ports scan_mode]
        set_case_analysis 0 [get_ports scan_en]
        set_case_analysis 1 [get_ports mbist_en]
        # scan inputs held by the tester, as in functional mode
        set_case_analysis 0 [get_ports {scan_in[*]}]
    }
    flow {
        # the flow times functional paths; scan_en stays free for shift paths
        set_case_analysis 0 [get_ports scan_mode]
        set_case_analysis 0 [get_ports mbist_en]
    }
    default {
        error "wola_top.sdc: unknown mode $::sdc_mode"
    }
}

# -----------------------------------------------------------------------------
# Port groups
# -----------------------------------------------------------------------------
set ifft_inputs      [get_ports {ifft*_valid ifft*_first ifft*_data[*]}]
set ifft_outputs     [get_ports {ifft*_credit ifft_ready}]
set dac_outputs      [get_ports {dac_valid dac_data[*]}]
set register_inputs  [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set status_outputs   [get_ports {mbist_done mbist_fail}]
set resets           [get_ports {rst_n reg_rst_n}]

# scan_in[20] and scan_out[20] carry the reg_clk chain, the rest clk chains
set core_scan_inputs  {}
set core_scan_outputs {}
for {set chain 0} {$chain < 20} {incr chain} {
    lappend core_scan_inputs  [get_ports "scan_in\[$chain\]"]
    lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set register_scan_input  [get_ports {scan_in[20]}]
set register_scan_output [get_ports {scan_out[20]}]

# -----------------------------------------------------------------------------
# Drivers and loads
# -----------------------------------------------------------------------------
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 $ifft_outputs
set_load 0.030 $dac_outputs
set_load 0.020 $register_outputs
set_load 0.020 $status_outputs
set_load 0.020 [get_ports {scan_out[*]}]

# -----------------------------------------------------------------------------
# Core clock ports
# -----------------------------------------------------------------------------
# Budgets count from the mean clock arrival at the port registers.
source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival clk]

# IFFT sample ports, west edge
set_input_delay  {*}$core_reference -max 3.3 $ifft_inputs
set_input_delay  {*}$core_reference -min 0.0 $ifft_inputs
set_output_delay {*}$core_reference -max 3.3 $ifft_outputs
set_output_delay {*}$core_reference -min 0.0 $ifft_outputs

# DAC output, east edge
set_output_delay {*}$core_reference -max 3.7 $dac_outputs
set_output_delay {*}$core_reference -min 0.0 $dac_outputs

# frame strobe, north edge
set_input_delay  {*}$core_reference -max 4.1 [get_ports frame_strobe]
set_input_delay  {*}$core_reference -min 0.0 [get_ports frame_strobe]

if {$shifting} {
    # scan chains on clk
    set_input_delay  {*}$core_reference -max 10.0 $core_scan_inputs
    set_input_delay  {*}$core_reference -min 0.0  $core_scan_inputs
    set_output_delay {*}$core_reference -max 10.0 $core_scan_outputs
    set_output_delay {*}$core_reference -min 0.0  $core_scan_outputs
} else {
    # Outside shift the scan outputs are bounded under Exceptions.
    set_output_delay {*}$core_reference 0.0 $core_scan_outputs
}

# The resets and the status outputs are bounded under Exceptions. The delays
# here only give them their clock.
set_input_delay  {*}$core_reference 0.0 [get_ports rst_n]
set_output_delay {*}$core_reference 0.0 $status_outputs

if {$::sdc_mode eq "flow"} {
    # The flow gives scan_en a north-edge budget so that its tree is built and
    # its loads are timed for hold; sign-off holds it by case analysis.
    set_input_delay {*}$core_reference -max 4.1 [get_ports scan_en]
    set_input_delay {*}$core_reference -min 0.0 [get_ports scan_en]
}

# -----------------------------------------------------------------------------
# Register port clock ports
# -----------------------------------------------------------------------------
set register_reference [at_mean_arrival reg_clk]

# request/acknowledge port, north edge
set_input_delay  {*}$register_reference -max 25.0 $register_inputs
set_input_delay  {*}$register_reference -min 0.0  $register_inputs
set_output_delay {*}$register_reference -max 25.0 $register_outputs
set_output_delay {*}$register_reference -min 0.0  $register_outputs

if {$shifting} {
    # scan chain on reg_clk
    set_input_delay  {*}$register_reference -max 10.0 $register_scan_input
    set_input_delay  {*}$register_reference -min 0.0  $register_scan_input
    set_output_delay {*}$register_reference -max 10.0 $register_scan_output
    set_output_delay {*}$register_reference -min 0.0  $register_scan_output
} else {
    set_output_delay {*}$register_reference 0.0 $register_scan_output
}

# register port reset, bounded under Exceptions
set_input_delay {*}$register_reference 0.0 [get_ports reg_rst_n]

# -----------------------------------------------------------------------------
# Exceptions
# -----------------------------------------------------------------------------
# The register bridge is the only crossing. reg_req and the acknowledge level
# pass two-flop synchronizers, and address, write data and read data are held
# stable while the request is high. Bound every path between the clocks to one
# core period so that qualified data settles before the synchronized request.
set_max_delay 8.138 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay 8.138 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
# Hold between asynchronous clocks has no meaning.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]

# The resets are asserted asynchronously and released through synchronizers,
# so only the route to the synchronizers and the flops that they clear needs a
# bound. One core period keeps assertion within a cycle of every register.
set_max_delay 8.138 -ignore_clock_latency -from $resets
# The outside release has no clock relation to check hold against.
set_false_path -hold -from $resets

# mbist_done and mbist_fail are levels held until mbist_en falls, read by the
# tester long after they settle. Bound their route to one core period.
set_max_delay 8.138 -ignore_clock_latency -to $status_outputs
# The tester samples them without a clock relation to the core.
set_false_path -hold -to $status_outputs

if {$::sdc_mode in {func mbist}} {
    # Outside shift a scan output only copies a functional register that
    # nothing outside reads. Bound its route to one core period.
    set_max_delay 8.138 -ignore_clock_latency -to [get_ports {scan_out[*]}]
    # nothing samples a scan output outside shift
    set_false_path -hold -to [get_ports {scan_out[*]}]
}

if {$::sdc_mode eq "flow"} {
    # The flow times shift paths at the functional period, where the scan
    # ports' 10 ns do not fit. Their setup is judged at 40 ns in shift mode,
    # and the flow keeps their hold for repair.
    set_false_path -setup -from [get_ports {scan_in[*]}]
    set_false_path -setup -to [get_ports {scan_out[*]}]
    # scan_en settles before the clocks restart, and the partitions' views
    # ask it a cycle ahead through their unbuffered trees. Sign-off holds it
    # by case analysis, so the flow keeps only its hold.
    set_false_path -setup -from [get_ports scan_en]
}
