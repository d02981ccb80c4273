# =============================================================================
# wola_top_lp.toml : sign-off of the top with the low-power partition
# =============================================================================

include  = "signoff/wola_top.limits.toml"
patience = 3                        # four partitions flat: every tool gets three times its time-out
design   = "$lp/designs/wola_top.json"

# The copy in build/lp carries the clip status ECO and the partition's
# gates, and the top's layout lies in build/wola_top_lp. The partitions are
# black boxes in the top's synthesis, so its netlist is release 1.1's.
#
# The partition's LEF is the layout flow's, which the top's layout read. Its
# Liberty views are written from the partition's sign-off run (make
# signoff-views), on the parasitics that the partition was signed off with,
# one per corner for all three modes. scan_en is free in them and scan_mode
# held at 1, so rst_n carries shift mode's bypass arc, which is longer than
# the synchronizer's arc of func and mbist; only the flat timing check times
# those two modes' reset path as it is. The flow's own views, from its
# extraction and with scan_mode at 0, stay with the layout, which they built.
[vars]
carrier_views   = "final_views"
carrier_liberty = "signoff_views"
lp              = "build/lp"

# -----------------------------------------------------------------------------
# Layout and its start
# -----------------------------------------------------------------------------
[files]
synth = "build/wola_top_eco/synth/synth.v"
def   = "build/wola_top_lp/final.def"
gds   = "build/wola_top_lp/final.gds"

# The start is the routed top of release 1.0, which make rebuilds from the
# frozen RTL and scripts, as for release 1.1's ECO. The top of release 1.2 is
# release 1.1's routed top byte for byte (make route-lp-top compares both
# DEFs), so against release 1.0 the check shows that it still holds release
# 1.0's placement, pins, pin order and outline, with release 1.1's ECO cells
# alone added. A start of release 1.1's top would compare the layout with
# itself, which shows nothing.
[frozen]
start  = "build/wola_top/final.def"
keep   = ["placement", "pins", "pin_order", "outline"]
reason = "release 1.2 keeps release 1.1's routed top, the clip status ECO on the routed release 1.0 top, whose every frozen cell, pin and the outline stay; the four partition instances take the new partition's views and GDS"

# -----------------------------------------------------------------------------
# Goals
# -----------------------------------------------------------------------------
# Four partitions at 22.5 mW and the top's own logic over the workload window
# at the typical corner
[[goal]]
figure = "power_mw"
max    = 110.0

# Release 1.2 adds nothing to the top beyond release 1.1's ECO, whose bounds
# stay: synthesis gives the clip status change 139 cells, its change list adds
# 152, and the layout stage's taps, repeaters, clock buffers and repair about
# 110 more (265 added in all on release 1.1's top); 400 bounds a change list
# that copied frozen logic instead of reading it.
[[goal]]
figure = "cells_added"
max    = 400

# Every frozen cell keeps its place and none is removed or resized: the ECO's
# cells went into free sites only, repair touched new cells alone, and release
# 1.2 moves no cell of the top.
[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

# The ECO's new wires moved frozen neighbours as well (649 nets rerouted on
# release 1.1's top); release 1.2 reroutes none, and 1,000 bounds a route that
# spread further.
[[goal]]
figure = "nets_rerouted"
max    = 1000

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/wola_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/wola_top_shift.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/wola_top_mbist.sdc"]

# -----------------------------------------------------------------------------
# Partitions and SRAMs
# -----------------------------------------------------------------------------
[[macro]]
name = "wola_carrier"
lef  = "build/wola_carrier_lp/$carrier_views/wola_carrier.lef"
gds  = "build/wola_carrier_lp/final.gds"
lib  = { slow = "build/wola_carrier_lp/$carrier_liberty/wola_carrier_slow.lib", typical = "build/wola_carrier_lp/$carrier_liberty/wola_carrier_typ.lib", fast = "build/wola_carrier_lp/$carrier_liberty/wola_carrier_fast.lib" }
report = "build/signoff/wola_carrier_lp/report.json"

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
scheme = "synchroniser"
from   = ["u_register_bridge.port_req", "u_register_bridge.core_ack", "u_register_bridge.port_ready"]
reason = "the request and the register port's out-of-reset state cross into clk and the acknowledge level back into reg_clk, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from   = ["u_core_reset.rst_n_out"]
reason = "the core's reset clears the reg_clk side's copy of the core state at once and is released through that copy's two-flop synchronizer, so no acknowledge from before a core reset reaches reg_ack"

[[crossing]]
scheme = "qualified"
from   = ["u_register_bridge.port_write", "u_register_bridge.port_addr", "u_register_bridge.port_wdata", "u_register_bridge.core_rdata"]
reason = "address, write data and read data are held stable while the synchronized request or acknowledge is high, and are taken only behind it"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "reg_rst_n"]
modes  = ["func", "mbist"]
reason = "each reset is asserted asynchronously and released by its own synchronizer"

# In shift mode scan_mode selects the reset pins around the synchronizers, and
# the tester holds both resets inactive while it shifts.
[[crossing]]
scheme = "other"
from   = ["rst_n", "reg_rst_n"]
modes  = ["shift"]
reason = "scan_mode bypasses the reset synchronizers in shift mode; both resets are static tester inputs there"

# -----------------------------------------------------------------------------
# Port budgets beside the specification's
# -----------------------------------------------------------------------------
# Clocks, resets and test pins
[[timing.port]]
name   = ["clk", "reg_clk", "rst_n", "reg_rst_n", "scan_mode", "scan_en", "mbist_en"]
driver = "sg13g2_buf_4"

[[timing.port]]
name    = ["mbist_done", "mbist_fail", "scan_out*"]
modes   = ["func", "mbist"]
load_ff = 20.0

# Scan shift runs the functional ports at the budgets of the other modes.
[[timing.port]]
name      = ["ifft*"]
modes     = ["shift"]
input_ns  = [0.0, 3.3]
output_ns = [0.0, 3.3]
driver    = "sg13g2_buf_4"
load_ff   = 10.0

[[timing.port]]
name      = ["dac_*"]
modes     = ["shift"]
output_ns = [0.0, 3.7]
load_ff   = 30.0

[[timing.port]]
name     = ["frame_strobe"]
modes    = ["shift"]
input_ns = [0.0, 4.1]
driver   = "sg13g2_buf_4"

[[timing.port]]
name      = ["reg_req", "reg_write", "reg_addr*", "reg_wdata*", "reg_ack", "reg_rdata*"]
modes     = ["shift"]
input_ns  = [0.0, 25.0]
output_ns = [0.0, 25.0]
driver    = "sg13g2_buf_4"
load_ff   = 20.0

[[timing.port]]
name    = ["mbist_done", "mbist_fail"]
modes   = ["shift"]
load_ff = 20.0

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by clock domain after global placement; the RTL ties scan_out[20:16] low"

# -----------------------------------------------------------------------------
# Decks
# -----------------------------------------------------------------------------
# The kit's extra rules run on one core and took most of r06's 204 minutes of
# DRC over the top's 5.2 mm2. They are left out here as a release run leaves
# them out above 10,000 cells; the partition's runs check them.
[decks]
extra_rules = false

# -----------------------------------------------------------------------------
# Power
# -----------------------------------------------------------------------------
# The workload run reads the patched copy's cases, which its name carries.
# The five TopMetal2 taps of each rail are the top's only supply pins, so the
# drop analysis is fed there without further sources.
[power]
workload = "test=workload,cases=cases"
from_ns  = "workload_start_ns"    # all four carriers active
to_ns    = "workload_end_ns"
