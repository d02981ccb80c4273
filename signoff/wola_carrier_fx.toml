# =============================================================================
# wola_carrier_fx.toml : sign-off of the partition in release 1.4
# =============================================================================

include = "signoff/wola_carrier.limits.toml"
design  = "$fx/designs/wola_carrier.json"

# Release 1.4 corrects an assertion of the partition's RTL alone, which
# synthesis leaves out, so the partition is release 1.3's layout on release
# 1.2's netlist, judged against the patched copy in build/fx.
[vars]
fx = "build/fx"
sp = "build/wola_carrier_sp"

# -----------------------------------------------------------------------------
# Layout and its start
# -----------------------------------------------------------------------------
[files]
synth = "build/wola_carrier_lp/synth/synth.v"
def   = "$sp/final.def"
gds   = "$sp/final.gds"

# The layout is release 1.3's, so its start is release 1.3's too: release
# 1.2's routed partition, with the spare groups on its fill.
[frozen]
start  = "build/wola_carrier_lp/final.def"
keep   = ["placement", "clock_tree", "logic", "pins", "pin_order", "outline"]
except = ["spare_g*_sdfrbpq_1_*"]
reason = "release 1.3 adds spare groups to release 1.2's routed partition and moves, removes and resizes none of its cells; the spare flops are clocked by existing leaves so that every register pin is constrained, which makes them the tree's only new sinks"

# -----------------------------------------------------------------------------
# Goals
# -----------------------------------------------------------------------------
# Release 1.2's power goal stands. The spare flops' clock pins add about
# 0.15 mW at the typical corner.
[[goal]]
figure = "power_mw"
max    = 22.5

# 30 groups of 18 cells (scripts/spares/spares.mk). The check counts cells
# with a signal connection, so the open tie-high cell of each group is not
# counted: 17 a group.
[[goal]]
figure = "cells_added"
min    = 510
max    = 510

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

# The check counts the 120 new tie nets (four a group) with the 30 leaves
# that took a spare flop. No other net may change its wiring.
[[goal]]
figure = "nets_rerouted"
max    = 150

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/wola_carrier_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/wola_carrier_shift.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/wola_carrier_mbist.sdc"]

# -----------------------------------------------------------------------------
# SRAMs
# -----------------------------------------------------------------------------
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

# -----------------------------------------------------------------------------
# Crossings
# -----------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func", "mbist"]
reason = "the core reset is asserted asynchronously and released by the partition's own synchronizer on the ungated clock"

# In shift mode scan_mode selects the reset pin around the synchronizer, and
# the tester holds rst_n inactive while it shifts.
[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["shift"]
reason = "scan_mode bypasses the reset synchronizer in shift mode; rst_n is a static tester input there"

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched into four chains after global placement; the RTL ties scan_out low"

# -----------------------------------------------------------------------------
# Timing
# -----------------------------------------------------------------------------
# Port budgets of the partition, from the top's routes
[[timing.port]]
name      = ["in_*", "out_*", "sym_*", "cfg_*", "bist_*"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "sg13g2_buf_4"
load_ff   = 10.0

[[timing.port]]
name      = ["scan_in*", "scan_out*", "scan_en", "scan_mode"]
modes     = ["func", "mbist"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "sg13g2_buf_4"
load_ff   = 10.0

[[timing.port]]
name      = ["scan_in*", "scan_out*", "scan_en", "scan_mode"]
modes     = ["shift"]
input_ns  = [0.0, 16.0]
output_ns = [0.0, 16.0]
driver    = "sg13g2_buf_4"
load_ff   = 10.0

# The enable of the root clock gate counts from the root arrival.
[[timing.port]]
name      = ["clk_en"]
input_ns  = [0.0, 6.0]
driver    = "sg13g2_buf_4"
against   = "pin"

[[timing.port]]
name      = ["rst_n"]
input_ns  = [0.0, 4.0]
driver    = "sg13g2_buf_4"

[[timing.port]]
name      = ["clk"]
driver    = "sg13g2_buf_4"

[[timing.offset]]
name   = ["enable_retimed*"]
reason = "the clock gates' shared enable is retimed on the ungated root branch, about one insertion delay ahead of the other port registers, so that the enable paths stay beside the gates; the clk_en budget counts from the root arrival"

# -----------------------------------------------------------------------------
# Side-by-side bench
# -----------------------------------------------------------------------------
# Release 1.0's partition, renamed into build/compare_lp by make, beside the
# gated one. The overlap and restart runs drive inputs that the interface
# rules out (a second access while one is pending, a tail read of a suffix
# cut by a restart or a reset), where the pins must still be release 1.0's.
[[extra_bench]]
top      = "wola_carrier_compare_tb"
files    = ["build/compare_lp/frozen/wola_coefficients_pkg.sv",
            "build/compare_lp/frozen/wola_sine_rom.sv",
            "build/compare_lp/frozen/wola_sram_2p_256x32.sv",
            "build/compare_lp/frozen/wola_sram_1p_256x32.sv",
            "build/compare_lp/frozen/wola_sram_1p_256x16.sv",
            "build/compare_lp/frozen/wola_reset_sync.sv",
            "build/compare_lp/frozen/wola_clock_gate.sv",
            "build/compare_lp/frozen/wola_carrier_input.sv",
            "build/compare_lp/frozen/wola_window.sv",
            "build/compare_lp/frozen/wola_halfband1.sv",
            "build/compare_lp/frozen/wola_halfband2.sv",
            "build/compare_lp/frozen/wola_nco.sv",
            "build/compare_lp/frozen/wola_mixer.sv",
            "build/compare_lp/frozen/wola_carrier_regs.sv",
            "build/compare_lp/frozen/wola_bist_collar.sv",
            "build/compare_lp/frozen/wola_carrier.sv",
            "lp/compare/wola_carrier_compare_tb.sv"]
plusargs = ["+test=overlap", "+test=restart"]

# -----------------------------------------------------------------------------
# Power
# -----------------------------------------------------------------------------
# The same workload window as release 1.0's partition: one carrier of the
# top's sustained workload (15 kHz, W = 128, NCO at +45 MHz), from the first
# to the last aligned output of that carrier's symbols
[power]
workload = "test=workload,cases=carrier"
from_ns  = "workload_start_ns"    # first aligned output of the carrier
to_ns    = "workload_end_ns"
