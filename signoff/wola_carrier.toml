# =============================================================================
# wola_carrier.toml : sign-off configuration of the carrier partition
# =============================================================================

include = "signoff/wola_carrier.limits.toml"
design  = "designs/wola_carrier.json"

[files]
synth = "build/wola_carrier/synth/synth.v"
def   = "build/wola_carrier/final.def"
gds   = "build/wola_carrier/final.gds"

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
reason = "the root clock gate's enable is retimed on the ungated root branch, about one insertion delay ahead of the other port registers, so that the enable path stays beside the gate; the clk_en budget counts from the root arrival"

# -----------------------------------------------------------------------------
# Power
# -----------------------------------------------------------------------------
# The partition's own workload run carries one carrier of the top's sustained
# workload (15 kHz, W = 128, NCO at +45 MHz). Its window runs from the first
# to the last aligned output of that carrier's symbols. The supply pins are
# the TopMetal1 straps, which feed the drop analysis without further sources.
[power]
workload = "test=workload"
from_ns  = "workload_start_ns"    # first aligned output of the carrier
to_ns    = "workload_end_ns"
