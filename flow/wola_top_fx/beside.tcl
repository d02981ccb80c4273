# =============================================================================
# beside.tcl : release 1.4's load muxes beside their registers
# =============================================================================
# Runs on the routed database of eco.tcl. The change list places each new
# gate among its inputs, which put the port registers' load muxes (an a22oi
# and an inverter in front of each, with a hold buffer in front of some) up
# to 117 um from their registers, and those weak cells then drove long wires
# at slow slews into the registers. Here each such chain moves beside its
# register, so that the long wire from the port is driven by the frozen
# buffer that drove it in release 1.3, and only the nets on the moved cells'
# pins are routed again. Every other cell and wire stays as eco.tcl left it.

source $::env(SCRIPTS_DIR)/load.tcl
load_design fix_routed.odb fix_renamed.sdc
source $::env(FASTROUTE_TCL)

set block [ord::get_db_block]

# Cells of release 1.3's routed top, by name; every other cell came with the
# change or its repair.
array set frozen_name {}
set source [open $::env(BESIDE_FROZEN_CELLS)]
foreach name [split [read $source] \n] {
    if {$name ne ""} {
        set frozen_name($name) 1
    }
}
close $source
if {[array size frozen_name] == 0} {
    error "beside.tcl: no frozen cell in $::env(BESIDE_FROZEN_CELLS)"
}

proc is_new {inst} {
    expr {![info exists ::frozen_name([$inst getName])] && ![[$inst getMaster] isSequential]}
}

# -----------------------------------------------------------------------------
# Chains in front of registers
# -----------------------------------------------------------------------------
# A chain is the new cells that feed a register's D pin alone and the new
# cells that feed only those. It moves when one of its cells reads the
# register's own output, as a load mux does. The other new gates that feed a
# register (the forward condition of cfg_valid and state) lie within 9 um of
# their registers and stay.
proc sole_load {iterm} {
    set loads {}
    foreach other [[$iterm getNet] getITerms] {
        if {$other ne $iterm && [$other isInputSignal]} {
            lappend loads $other
        }
    }
    return [expr {[llength $loads] == 1 ? [lindex $loads 0] : ""}]
}

proc new_driver {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return ""
    }
    foreach other [$net getITerms] {
        if {[$other isOutputSignal] && [is_new [$other getInst]] && [sole_load $other] eq $iterm} {
            return $other
        }
    }
    return ""
}

proc input_chain {d_pin} {
    set chain {}
    set pending [list $d_pin]
    while {[llength $pending] > 0} {
        set pin [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set driver [new_driver $pin]
        if {$driver eq ""} {
            continue
        }
        set cell [$driver getInst]
        lappend chain $cell
        foreach input [$cell getITerms] {
            if {[$input isInputSignal]} {
                lappend pending $input
            }
        }
    }
    return $chain
}

proc reads_net {cells net} {
    foreach cell $cells {
        foreach input [$cell getITerms] {
            if {[$input isInputSignal] && [$input getNet] eq $net} {
                return 1
            }
        }
    }
    return 0
}

global_route -start_incremental
remove_fillers

set moved {}
set registers 0
foreach inst [$block getInsts] {
    set d_pin [$inst findITerm D]
    set q_pin [$inst findITerm Q]
    if {$d_pin eq "NULL" || $q_pin eq "NULL" || [$q_pin getNet] eq "NULL"
        || ![regexp {^sg13g2_s?dfr} [[$inst getMaster] getName]]} {
        continue
    }
    set chain [input_chain $d_pin]
    if {![llength $chain] || ![reads_net $chain [$q_pin getNet]]} {
        continue
    }
    incr registers
    foreach cell $chain {
        lassign [$cell getLocation] x0 y0
        lassign [$inst getLocation] x1 y1
        puts [format "beside.tcl: %-12s %-18s %7.1f um from %s" [$cell getName] [[$cell getMaster] getName] \
                  [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / 1000.0}] [$inst getName]]
        $cell setLocation $x1 $y1
        $cell setPlacementStatus PLACED
        lappend moved $cell
    }
}
puts "beside.tcl: [llength $moved] cells of $registers load muxes beside their registers"
if {![llength $moved]} {
    error "beside.tcl: no load mux found"
}

# Only the moved cells are legalized.
set held {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $moved $inst] < 0} {
        lappend held $inst [$inst getPlacementStatus]
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach {inst status} $held {
    $inst setPlacementStatus $status
}
check_placement -verbose

# -----------------------------------------------------------------------------
# Routing of the nets on the moved cells' pins
# -----------------------------------------------------------------------------
set rerouted {}
foreach cell $moved {
    foreach iterm [$cell getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [lsearch -exact $rerouted $net] >= 0} {
            continue
        }
        lappend rerouted $net
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
}
puts "beside.tcl: [llength $rerouted] nets routed again"

global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/beside_route_drc.rpt -droute_end_iter 64 -verbose 1

for {set round 1} {$round <= 3 && [check_antennas] > 0} {incr round} {
    repair_antennas
    detailed_route -output_drc $::env(REPORTS_DIR)/beside_route_drc.rpt -droute_end_iter 64 -verbose 1
}

filler_placement $::env(FILL_CELLS)
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement

write_db $::env(RESULTS_DIR)/6_1_fill.odb
