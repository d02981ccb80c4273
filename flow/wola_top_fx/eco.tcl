# =============================================================================
# eco.tcl : release 1.4 corrections on the routed release 1.3 top
# =============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design fix_start.odb fix_start.sdc
source $::env(FASTROUTE_TCL)

set block   [ord::get_db_block]
set scripts [file dirname [info script]]

# Setup slack at each frozen net's driver, on release 1.3's extracted wires,
# for the choice of taps
read_spef $::env(RESULTS_DIR)/fix_start.spef
array set frozen_slack {}
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            if {$pin ne ""} {
                set frozen_slack([$net getName]) [get_property $pin slack_max]
            }
        }
    }
}

# -----------------------------------------------------------------------------
# Frozen state
# -----------------------------------------------------------------------------
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    return [lsort $pins]
}

array set frozen_pins {}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        set frozen_pins([$net getName]) [net_pins $net]
    }
}

global_route -start_incremental

# -----------------------------------------------------------------------------
# Change list and placement
# -----------------------------------------------------------------------------
source $::env(ECO_CHANGE_LIST)

foreach {name where} $placement_hints {
    set inst [$block findInst $name]
    $inst setLocation [expr {round([lindex $where 0] * 1000)}] [expr {round([lindex $where 1] * 1000)}]
    $inst setPlacementStatus PLACED
}
source $scripts/taps.tcl

remove_fillers

# Every cell that the change list leaves and did not bring is frozen.
set frozen_cells {}
foreach inst [$block getInsts] {
    if {![string match "fix_*" [$inst getName]]} {
        lappend frozen_cells $inst
    }
}

# Frozen cells are locked while the new ones are legalized.
proc legalize_new_cells {frozen_cells} {
    set held_status {}
    foreach inst $frozen_cells {
        lappend held_status [$inst getPlacementStatus]
        $inst setPlacementStatus LOCKED
    }
    detailed_placement
    foreach inst $frozen_cells status $held_status {
        $inst setPlacementStatus $status
    }
}
legalize_new_cells $frozen_cells

# -----------------------------------------------------------------------------
# Repair of the new cells and nets
# -----------------------------------------------------------------------------
# Every frozen cell and net is dont_touch here, so that repair sizes and
# buffers only what the change brought.
set lifted_cells {}
foreach inst $frozen_cells {
    if {![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend lifted_cells $inst
    }
}
set lifted_nets {}
foreach net [$block getNets] {
    if {[info exists frozen_pins([$net getName])] && ![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend lifted_nets $net
    }
}

estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0.5
repair_timing -hold -hold_margin 0.25
legalize_new_cells $frozen_cells

foreach inst $lifted_cells {
    $inst setDoNotTouch 0
}
foreach net $lifted_nets {
    $net setDoNotTouch 0
}
check_placement -verbose
report_worst_slack -max
report_worst_slack -min

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------
set rerouted 0
set new_nets 0
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set name [$net getName]
    if {![info exists frozen_pins($name)]} {
        incr new_nets
        continue
    }
    if {$frozen_pins($name) ne [net_pins $net]} {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr rerouted
    }
}
puts "eco.tcl: $new_nets new nets, $rerouted frozen nets routed again"

global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/fix_route_drc.rpt -droute_end_iter 64 -verbose 1

for {set round 1} {$round <= 3 && [check_antennas] > 0} {incr round} {
    repair_antennas
    detailed_route -output_drc $::env(REPORTS_DIR)/fix_route_drc.rpt -droute_end_iter 64 -verbose 1
}

# A database read back from the spare stage holds no global connection
# rules, so new cells and fill would keep their supply pins open.
filler_placement $::env(FILL_CELLS)
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement

write_db $::env(RESULTS_DIR)/6_1_fill.odb
