# =============================================================================
# clock_tree.tcl : root delay, tree snapshot, then release 1.0's hook
# =============================================================================

set here  [file dirname [info script]]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Root delay
# -----------------------------------------------------------------------------

# Leaves of up to eight registers take two levels out of the tree, so its
# registers see the clock about 80 ps earlier at the slow corner than in
# release 1.0. The frozen top's tree and port budgets count on release 1.0's
# arrival at the port registers, so one buffer ahead of every gate and branch
# gives that time back without changing the skew between them.
set clock_port [$block findBTerm clk]
set clock_net  [$clock_port getNet]
set loads {}
foreach iterm [$clock_net getITerms] {
    if {[$iterm isInputSignal]} {
        lappend loads $iterm
    }
}

set delay   [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CLOCK_ROOT_DELAY_CELL)] clock_root_delay]
set delayed [odb::dbNet_create $block clock_root_delayed]
$delayed setSigType CLOCK
foreach iterm $loads {
    $iterm disconnect
    $iterm connect $delayed
}
[$delay findITerm A] connect $clock_net
[$delay findITerm X] connect $delayed

set pin_box [[lindex [$clock_port getBPins] 0] getBBox]
set gate_location [[[lindex $loads 0] getInst] getLocation]
$delay setLocation [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [lindex $gate_location 1]
$delay setPlacementStatus PLACED
global_connect
utl::info FLW 960 "clock_root_delay ($::env(CLOCK_ROOT_DELAY_CELL)) drives [llength $loads] loads of clk."

# -----------------------------------------------------------------------------
# Tree as built
# -----------------------------------------------------------------------------

# The skew between gated and free sinks is judged before repair can pad or
# resize anything, so that database is kept.
write_db $::env(RESULTS_DIR)/4_1_cts_tree.odb

source [file join $here .. wola_carrier clock_tree.tcl]
