# Top level: limits from the specification
kind = "block"
kit = "ihp-sg13g2"
cells = 28000                      # ceiling: twice the planned 14,000 of the top's own

[timing]
max_delay_ns = 8.14                # longest bound on a crossing or an asynchronous input

[[timing.clock]]
name = ["clk"]
modes = ["func", "mbist"]
period_ns = 8.14
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["reg_clk"]
modes = ["func", "mbist"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["reg_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# IFFT sample ports, west edge
[[timing.port]]
name = ["ifft*"]
modes = ["func", "mbist"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]
driver = "sg13g2_buf_4"
load_ff = 10.0

# DAC-side output, east edge
[[timing.port]]
name = ["dac_*"]
modes = ["func", "mbist"]
output_ns = [0.0, 3.7]
load_ff = 30.0

# Frame strobe, north edge
[[timing.port]]
name = ["frame_strobe"]
modes = ["func", "mbist"]
input_ns = [0.0, 4.1]
driver = "sg13g2_buf_4"

# Register port, north edge, on reg_clk
[[timing.port]]
name = ["reg_req", "reg_write", "reg_addr*", "reg_wdata*", "reg_ack", "reg_rdata*"]
modes = ["func", "mbist"]
input_ns = [0.0, 25.0]
output_ns = [0.0, 25.0]
driver = "sg13g2_buf_4"
load_ff = 20.0

# Scan access
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 20.0

[limits]
ir_drop_pct = 1.0                  # 1.25% at 1.25 x peak power; each partition has 0.6

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

# Throughput of the sustained workload: one east-port sample every cycle
[[goal]]
figure = "bench_output_samples_per_cycle"
min = 1.0

# First prefix sample at the west port to first output at the east port
[[goal]]
figure = "bench_latency_cycles"
max = 60

# Outline frozen at RTL freeze: 2,545.12 x 2,047.36 um around the 2 x 2 array and the bands
[[goal]]
figure = "die_area_um2"
max = 5211000
