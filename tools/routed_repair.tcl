# =============================================================================
# routed_repair.tcl : repair of the routed top on extracted wires
# =============================================================================

# Sourced by the flow after detailed routing (POST_DETAIL_ROUTE_TCL of the
# top). The flow repairs timing on global routes, whose estimate missed nets
# that detailed routing led round the crowded east band: two feedthrough runs
# there came out with 4 to 7 ns of slew and a setup miss of 1.4 ns at sign-off
# while the flow's own report showed +0.5 ns. The router's repair extracts the
# routed wires, first routes late long nets again on faster layers, repairs
# setup, hold, slew and capacitance, and routes and extracts again, undoing a
# round that makes things worse.
#
# The margins stand for what sign-off reads beyond the flow: 12% more wire
# capacitance at the slow corner and its own extraction. With a setup margin
# of 0.15 ns the repair ended at +0.45 ns by its own reading, and sign-off
# read +0.04 ns on the same layout, on the configuration bus to the
# partitions, so the setup margin covers that gap.
set setup_margin 0.5
set hold_margin  0.06

# The design's configuration may name other extraction rules than the
# platform's (ROUTED_RCX_RULES).
if {[info exists ::env(ROUTED_RCX_RULES)] && $::env(ROUTED_RCX_RULES) ne ""} {
    set rules $::env(ROUTED_RCX_RULES)
} else {
    set rules $::env(RCX_RULES)
}
if {![file readable $rules]} {
    error "routed_repair.tcl: no extraction rules at $rules"
}
puts "routed_repair.tcl: extraction rules $rules"

repair_routed_timing -rounds 4 \
    -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $rules]
