# =============================================================================
# scan_swap.tcl : replace every register by its scan equivalent
# =============================================================================

# scan_replace crashes on this kit once the grid is built, and odb cannot swap
# masters with more pins, so each register is rebuilt under its own name with
# the same connections. The scan pins stay open until the chains are stitched.
set scan_equivalent {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_1
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1
    sg13g2_dfrbp_2  sg13g2_sdfrbp_1
}

set block [ord::get_db_block]
set db    [ord::get_db]

set registers {}
foreach inst [$block getInsts] {
    if {[dict exists $scan_equivalent [[$inst getMaster] getName]]} {
        lappend registers $inst
    }
}

set swapped 0
foreach inst $registers {
    set name   [$inst getName]
    set master [$db findMaster [dict get $scan_equivalent [[$inst getMaster] getName]]]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $master $name]
    foreach {pin net} $connections {
        [$scan_inst findITerm $pin] connect $net
    }
    incr swapped
}

utl::info FLW 901 "Scan swap: $swapped registers now [join [lsort -unique [dict values $scan_equivalent]] {, }]."
