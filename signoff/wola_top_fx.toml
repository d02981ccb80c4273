# =============================================================================
# wola_top_fx.toml : sign-off of the top with release 1.4's corrections
# =============================================================================

include  = "signoff/wola_top.limits.toml"
patience = 3                        # four partitions flat: every tool gets three times its time-out
design   = "$fx/designs/wola_top.json"

# The function is release 1.3's with the corrections, from the patched copy in
# build/fx. The change is laid out on release 1.3's routed top in
# build/wola_top_fx, whose four partition instances are release 1.3's
# partition, read through release 1.2's abstract. The partition's Liberty
# views are written from its release 1.4 sign-off run.
[vars]
carrier = "build/wola_carrier_sp"
views   = "build/wola_carrier_fx/signoff_views"
fx      = "build/fx"
top     = "build/wola_top_fx"

# -----------------------------------------------------------------------------
# Layout and its start
# -----------------------------------------------------------------------------
[files]
synth = "$top/synth/synth.v"
def   = "$top/final.def"
gds   = "$top/final.gds"

# The start is release 1.3's routed top. New cells take free sites, and no
# cell of release 1.3 moves or changes size. The port registers keep their
# cells, places and clock leaves under the names that synthesis gives a flop
# without reset, and the cells that the change leaves without a load are taken
# out.
[frozen]
start  = "build/wola_top_sp/final.def"
keep   = ["placement", "clock_tree", "pins", "pin_order", "outline"]
except = ["u_register_bridge.port_write*", "u_register_bridge.port_addr*", "u_register_bridge.port_wdata*",
          "_28399_", "_28400_", "_28401_", "_28402_", "_31945_",
          "reset_tree__30663__15764", "reset_tree__30663__15766", "reset_tree__30663__15770"]
reason = "release 1.4 corrects the register bridge on release 1.3's routed top: the 45 port registers lose their register-port reset and gain a load enable, keeping cell, place and clock leaf under the names of the corrected synthesis, and the five gates of the old forward condition and the three reset buffers of those registers, which the change leaves without a load, are taken out"

# -----------------------------------------------------------------------------
# Goals
# -----------------------------------------------------------------------------
[[goal]]
figure = "power_mw"
max    = 110.0

# The check counts each renamed port register as one cell removed and one
# added. The change list copies 125 cells, and the first layout stage adds
# taps, ties, repair and hold buffers: 176 new cells, which with the 45
# renamed registers make 221 added. The second stage moves new cells alone.
# 240 bounds a change that copied more logic than it needs.
[[goal]]
figure = "cells_added"
max    = 240

[[goal]]
figure = "cells_moved"
max    = 0

# 45 renamed port registers and the 8 cells left without a load
[[goal]]
figure = "cells_removed"
min    = 53
max    = 53

[[goal]]
figure = "cells_resized"
max    = 0

# 151 frozen nets gain or lose pins and are routed again, and the router
# moves frozen neighbours out of the new wires' way: 455 nets. 600 bounds a
# route that spread further.
[[goal]]
figure = "nets_rerouted"
max    = 600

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
lef  = "$carrier/final_views/wola_carrier.lef"
gds  = "$carrier/final.gds"
lib  = { slow = "$views/wola_carrier_slow.lib", typical = "$views/wola_carrier_typ.lib", fast = "$views/wola_carrier_fast.lib" }
report = "build/signoff/wola_carrier_fx/report.json"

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
reason = "the port registers are loaded only at the reg_clk edge that takes a new request and hold through a register-port reset, so address and write data are stable while the synchronized request is high; read data is held while the synchronized acknowledge is high; both are taken only behind it"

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
