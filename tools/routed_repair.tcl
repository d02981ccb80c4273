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
# capacitance at the slow corner and its own extraction.
set setup_margin 0.15
set hold_margin  0.06

repair_routed_timing -rounds 4 \
    -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $::env(RCX_RULES)]
