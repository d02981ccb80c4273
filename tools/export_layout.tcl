# =============================================================================
# export_layout.tcl : DEF and Verilog of a flow database
# =============================================================================

# The router's database is its own format, so other tools get DEF and a
# Verilog netlist written from it.
read_db $::env(LAYOUT_DB)

write_def     $::env(LAYOUT_DEF)
write_verilog $::env(LAYOUT_NETLIST)
