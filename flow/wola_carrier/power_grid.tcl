# =============================================================================
# power_grid.tcl : supply grid of the carrier partition
# =============================================================================

# Metal1 rails along the rows, TopMetal1 straps over the whole partition as
# its supply pins, and Metal5 straps over each SRAM that cross the SRAM's
# upright Metal4 supply bars and meet the TopMetal1 straps above.

# -----------------------------------------------------------------------------
# Supply nets
# -----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# -----------------------------------------------------------------------------
# Core grid
# -----------------------------------------------------------------------------

# The drop inside the partition comes from the rails and their via stacks, so
# the straps are sized for the kit's TopMetal1 density (25% to 70%) and for
# the top's TopVia2 landings: a pair of 8 um straps every 60 um in the west,
# and every 30 um in the east half, where the mixer and the halfbands sit.
set rail_width        0.44
set strap_width       8.0
set strap_pitch       60.0
set dense_strap_pitch 30.0
set dense_share       0.5

# Each part holds a whole number of pairs, the dense part ends at the east
# edge, the west part's pitch is stretched to fill the rest, and each strap
# sits in the middle of its half pitch.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_width    [expr {([$core xMax] - [$core xMin]) / double($dbu)}]
set dense_count   [expr {int(floor($dense_share * $core_width / $dense_strap_pitch))}]
set dense_start   [expr {$core_width - $dense_count * $dense_strap_pitch}]
set sparse_count  [expr {int(floor($dense_start / $strap_pitch))}]
set sparse_pitch  [expr {floor(25 * $dense_start / $sparse_count) / 25}]
set sparse_offset [expr {$sparse_pitch / 4}]
set dense_offset  [expr {$dense_start + $dense_strap_pitch / 4}]

define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1 -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $sparse_pitch \
    -offset $sparse_offset -number_of_straps $sparse_count -extend_to_boundary
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $dense_strap_pitch \
    -offset $dense_offset -number_of_straps $dense_count -extend_to_boundary

# Each rail meets a strap through a stack of four cut columns, which carries
# its current many times over and leaves most signal tracks under the strap
# open.
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 4

# -----------------------------------------------------------------------------
# SRAM grid
# -----------------------------------------------------------------------------

# A 12 um pitch puts at least three straps of each net across the shortest
# stretch of an SRAM's VDD! bars (38.8 um).
set sram_strap_width 2.0
set sram_strap_pitch 12.0

set sram_masters {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend sram_masters [[$inst getMaster] getName]
    }
}

define_pdn_grid -name sram -macro -cells [lsort -unique $sram_masters] -voltage_domains CORE \
    -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $sram_strap_width -pitch $sram_strap_pitch \
    -offset [expr {$sram_strap_pitch / 4}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
