# =============================================================================
# route_spares.tcl : new nets routed around held wiring
# =============================================================================

# The router also moves untouched neighbours and clock trunks in an
# incremental route, whatever their wire type. So this session reads the
# layout from DEF, makes every other signal net special with its shapes as
# special wires, and routes only the spare ties and the leaves that took a
# spare flop. Their wiring is then spliced into the placed DEF.
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
if {[info exists ::env(ADDITIONAL_LEFS)]} {
    foreach lef $::env(ADDITIONAL_LEFS) {
        read_lef $lef
    }
}
read_def $::env(SPARE_PLACED_DEF)

set block [ord::get_db_block]

set routed {}
set list [open $::env(SPARE_ROUTE_NETS)]
foreach name [split [read $list] "\n"] {
    if {$name ne ""} {
        dict set routed $name 1
    }
}
close $list

# -----------------------------------------------------------------------------
# Held nets as special wiring
# -----------------------------------------------------------------------------
set held 0
set held_nets {}
set shapes 0
set shape [odb::dbShape]
set walker [odb::dbWireShapeItr]
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set wire [$net getWire]
    if {[dict exists $routed [$net getName]]} {
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        continue
    }
    if {$wire ne "NULL"} {
        set swire [odb::dbSWire_create $net ROUTED]
        $walker begin $wire
        while {[$walker next $shape]} {
            if {[$shape isVia]} {
                set xy [$shape getViaXY]
                set tech_via [$shape getTechVia]
                if {$tech_via ne "NULL"} {
                    odb::dbSBox_create $swire $tech_via [lindex $xy 0] [lindex $xy 1] NONE
                } else {
                    odb::dbSBox_create $swire [$shape getVia] [lindex $xy 0] [lindex $xy 1] NONE
                }
            } else {
                odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] \
                    [$shape xMax] [$shape yMax] NONE
            }
            incr shapes
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
    lappend held_nets $net
    incr held
}
puts "Spares: $held nets held as $shapes special shapes, [dict size $routed] nets to route"

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------
source $::env(FASTROUTE_TCL)
global_route -verbose
detailed_route -output_drc $::env(SPARE_ROUTE_DRC) \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -verbose 1

set violations [detailed_route_num_drvs]
puts "Spares: $violations routing violations"
if {$violations != 0} {
    utl::error FLW 960 "$violations routing violations on the spare nets."
}
# Held shapes include patches that special wiring can't state in DEF, and only
# the routed nets are read back, so the held nets go out without wiring.
foreach net $held_nets {
    foreach swire [$net getSWires] {
        odb::dbSWire_destroy $swire
    }
    $net clearSpecial
}
write_def $::env(SPARE_ROUTED_DEF)
