# =============================================================================
# decap.tcl : decoupling cells ahead of detailed routing
# =============================================================================

# Decap cells stand in the gaps nearest the largest drop. Put in after
# detailed routing they break the Metal1 spacing rule (M1.b) against the
# wires, so they come before it, and the fill that follows uses plain fill
# cells only.

# The target is about three times the capacitance that the workload switches
# each cycle (7.9 mW at 1.2 V and 122.88 MHz is 45 pF, by the first sign-off
# power run). The cells' values are estimates from their gate areas (2.84 and
# 1.42 um2) at about 12 fF/um2.
set decap_target_pf 150.0
set decap_cells {sg13g2_decap_8 0.034 sg13g2_decap_4 0.017}

analyze_power_grid -net VDD
insert_decap -target_cap $decap_target_pf -cells $decap_cells -net VDD
global_connect
check_placement -verbose
