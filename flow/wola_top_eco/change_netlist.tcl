# =============================================================================
# change_netlist.tcl : frozen top netlist with the change list applied
# =============================================================================

# The layout stage's edits ahead of placement alone: the change list and the
# scan stitch, which closes the new flops' scan pins that the change list
# leaves open. The equivalence run then judges the change list as derived.
read_db $::env(CHANGE_FROZEN_DB)
source $::env(ECO_CHANGE_LIST)
source [file join [file dirname [info script]] scan.tcl]
write_verilog $::env(CHANGE_NETLIST)
